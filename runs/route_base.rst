=============================================================
First clock tree, routed run and whole sign-off, base outline
=============================================================

Run 5 took the base outline from synthesis to GDS with the flow of commit
572d2d6 (the RTL of commit 0569688). It is the first run with a clock tree,
routing and a whole sign-off run. Timing figures from the flow are at the
slow corner with the flow's SDC, in which ``scan_en`` is free; the sign-off
figures come from ``signoff run signoff/csi_engine.toml --record`` on the
final database of the same run, and are recorded in ``runs/signoff.csv``.

Clock tree, first try: the scan enable
======================================

The first repair after the tree read a worst slack of -336 ps, with 6,055
failing endpoints, all of them scan-enable pins::

  297* | ... | -336.338 | -54748.3 | -450686.7 | 6055 | u_ahb_slave/capture_addr[2]$_DFFE_PP_/SE

The flow's SDC leaves ``scan_en`` free so that shift paths get hold repair,
and it had the functional period with 50% of it outside. ``scan_en`` is held at
0 in the functional mode and changes only at the shift rate, where the shift
mode times it. The flow now gives its paths the 10 ns of that mode
(``set_max_delay -from scan_en``). The run was stopped, and since the SDC had
changed it started again from synthesis; the placement of run 5 is that second
one (-50.5 ps with the flow's SDC).

Clock tree, second try: clock gates and the clock ports
=======================================================

A probe of the tree before repair, on a copy of the first placement, read
-246 ps on the
running sum of a lane. The launch clock passed a lane clock gate whose input
net carried eight clock gates spread over the die::

     8  176.5  182.3   50.5  284.4 ^ clkbuf_leaf_3_core_clk/Y (BUFx12f_ASAP7_75t_L)
     1    2.5   46.7  229.2  513.6 ^ g_lane[1].u_lane/u_clock_gate_lane/u_icg/GCLK (ICGx1_ASAP7_75t_R)

The tree builder takes the clock gates as macro sinks. They are now clustered
four at a time within 30 um (``-macro_clustering_size 4
-macro_clustering_max_diameter 30``). The same probe showed the clock ports at
198 ps of slew, since the BUFx2 that drives each port carried the wire to the
root. A BUFx12f now sits at each clock pin (``flow/clock_ports.tcl``). With
both, the probe's worst slack before repair was -129 ps, on the enable of the
unpacker's clock gate, which is clocked about 220 ps ahead of its flops. Run 5
itself read -135.6 ps there before repair.

A trial that split every clock gate into copies of 48 flops next to them moved
the gates' clock only 42 ps later and loaded each enable with up to 16 copies.
It was dropped.

The SRAM clock pins are taken off the tree before it is built and driven after
it, each through a BUFx4f of its own, from the nearest tree buffer three or
four levels above the flops (``flow/macro_clock.tcl``). 13 macros hang three
levels up and 7 four levels up, 12 to 67 um from their branch buffer.

Timing through the flow
=======================

=======================  ============  ============  =========  ================
step                     WNS (ps)      TNS (ps)      failing    hold
=======================  ============  ============  =========  ================
placement                -50.5         -3,159        \-         \-
tree, before repair      -135.6        -26,663       609        -76.2
tree, after repair       -36.5         -1,132        39         8,203 buffers
global route, repaired   -17.6         -347          39         330 buffers
=======================  ============  ============  =========  ================

Global routing had no overflow, with 19.8% of the resources used (M2 40.5%,
M3 32.3%, M4 20.1%).

Detailed routing
================

``route_base.png`` is the routed layout and ``route_base_congestion.png`` the
routing congestion, both as the flow draws them (reduced by ``make
routed-views``). ``route_base_wires.png`` is the signal wire density of M3 to
M7 in 2 um bins (``make routed-picture``; median 4.0%, 99th percentile 17.2% of
a bin's area over the five layers). The report-store channels and the mouths
above them are the densest parts.

Detailed routing took 113 minutes on 12 threads (20,001 markers after the
first pass, 2,051 after the second) and stopped at its 64th pass with 8
markers, all of one kind::

  violation type: Metal Spacing
    srcs: inst:u_report_store/g_bank\[1\].u_copy0/u_macro net:u_report_store/g_bank\[0\].rdata0\[0\]
    bbox = (17.7760, 44.1600) - (17.8000, 44.2080) on Layer M4

Each is the wire from ``rd_out[0]`` of a report-store macro, the pin at the
corner of its edge, against the macro stacked above it in the same column.
The vertical gap between the two macros leaves no M4 track for that wire. The
cause is in the floorplan (``flow/geometry.tcl``), so it was not mended by an
ECO. The next floorplan needs a gap of at least one M4 pitch more between the
stacked macros, or a cut of the corner pins' access.

The flow's final report read -13.0 ps and -17.7 ps in total at SS.

The whole sign-off run
======================

The verdict was SIGNOFF FAIL: 18 checks failed only because their rows in
``signoff/pending`` (written before routing) no longer had anything to fail,
and six checks had real misses. Those six are now the pending list, and every
other check passed: lock, design, bench, coverage, mutants, gatesim, size,
equiv, structure, crossings, placement, macros, grid, antenna (the kit has no
rules), power, drc (26,211 markers in the 19 rules that stock blocks break),
lvs (wires traced to the cells' pins, as the kit has no deck), corners,
parasitics, sdc, constrained, exceptions and goals.

=============  ==============================================================
check          miss and believed cause
=============  ==============================================================
slack          Setup -12.9 ps at SS in func on two endpoints
               (``query_data[1]`` into ``u_query_front_end/pin_data[1]``).
               Seven hold buffers stand on that input, put there by the
               flow's hold repair at a 20 ps margin. Hold -8.9 ps in shift at
               every corner, ``hresetn`` into ``u_rst_sync_hclk/rst_stage1``,
               a path the flow's SDC does not time in shift mode.
clocks         Port skew of core_clk 59.9 ps at SS (46.6 ps at TT) against
               44.4 ps, at ``u_query_front_end/pin_valid``. Clock-pin slew
               186.6 ps at TT against 60 ps on 7 of 6,865 register clock pins.
               The tree is not built to the SDC's limit (see below).
electrical     ``scan_out[5:0]`` are driven straight by the chains' last
               flops, since the chains are stitched after the ports are
               buffered.
ir             VSS 4.04% and VDD 3.20% against 3%, at 143.3 mW.
routing        The 8 M4 spacing markers above.
rtl            56 registers of ``u_ahb_slave`` reported to differ. Synthesis
               recoded its state machine to one-hot and the check does not
               pair the recoded register. ``make ahb-state-proof`` proves the
               synthesized slave equal to its RTL, so this row is a fault of
               the check.
=============  ==============================================================

The worst setup path at SS in func::

                       0.5800    0.9243 v input external delay
       1    0.8085    0.0117    0.0028    0.9272 v query_data[1] (in)
       1    0.8392    0.0118    0.0294    0.9566 v hold23078/Y (BUFx2_ASAP7_75t_R)
  ...
                    0.0549    0.0045    1.1731 v u_query_front_end/pin_data[1]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)
                                       -0.0129   slack (VIOLATED)

The worst hold path, in shift at FF::

                              0.0000    0.0422 ^ input external delay
       1    0.8592    0.0058    0.0014    0.0436 ^ hresetn (in)
       1    0.5938    0.0052    0.0047    0.0590 v u_rst_sync_hclk/_07_/Y (INVx1_ASAP7_75t_R)
                                       -0.0082   slack (VIOLATED)

Hold in func is met at every corner, after the 8,203 hold buffers of the tree
step and the 330 of global routing. Of the 8,134 hold buffers in the final
netlist, 7,614 end at a scan flop's SI pin.

The project's own checks
========================

``make own-checks scan-shift reset-x`` on the same database:

- Clock-pin slew: 254 pins of the core_clk network over the SDC's 60 ps at SS
  in func (worst 198.5 ps at ``clkbuf_leaf_14_u_report_unpacker/gated_clk/A``),
  130 at FF and 142 at TT. The worst are the inputs of leaf buffers under the
  unpacker's clock gate, whose upper nets carry up to 16 leaf buffers. hclk has
  none over. The check fails, as it must.
- Insertion delay of core_clk at the port registers: 257.7 to 349.1 ps at SS
  (skew 91.4 ps), 161.1 to 237.1 ps at FF; hclk 77.3 to 79.2 ps at SS.
- SRAM clock advance over each macro's input registers: 15.4 to 67.9 ps at SS
  and 14.2 to 51.4 ps at FF (mean 35.2 and 29.5 ps), short of the plan's 40 ps
  at FF for 13 of the 20 macros. The likely cause is that the tree's
  levels are only about 25 ps apart at SS, and the macro's own buffer takes one
  level back.
- Hold on every SRAM input pin at FF: 1,380 pins, 34 tied to constants, worst
  +12.2 ps (``u_beam_table/u_copy1/u_macro/addr_in[3]``), none negative.
- SLVT share 19.89% of 76,721 standard cells (taps, fill and decap aside);
  utilization 50.32% final and 46.04% at the floorplan.
- Scan shift: all eight chains (7 x 968 flops on core_clk, 76 on hclk)
  shifted 1,096 bits with no wrong bit at ``scan_out`` and every flop holding
  its own bit.
- Four-state reset run: no control output unknown after the resets, on the RTL
  and on the final netlist.
- AHB state proof: the three tasks pass on the synthesized netlist in 26 s.

``make own-checks-bad scan-shift-bad reset-x-bad ahb-state-proof-bad`` then
built the damaged inputs from this run's database and netlist, and each check
failed on them as required: a clock buffer cut to BUFx2, an SRAM clock behind
eight delay cells, every RVT cell swapped to SLVT, no parasitics, an SDC
without the clock-path limit, chain 3 cut at one SI pin, a missing and a short
chain file, the RTL with ``query_ready`` out of reset, and two state codes
swapped.

Next work
=========

- An ECO on the routed database for the two setup endpoints (one hold buffer
  fewer on each) and the shift-mode hold on ``hresetn`` (one delay cell).
- Output buffers on ``scan_out`` after stitching.
- A clock tree built to 60 ps at SS: a shorter buffer distance and smaller
  upper fan-outs under the clock gates, and a repair of the tree's slew before
  timing repair.
- The macro gap in the report-store columns, and the bump lattice for VSS.
