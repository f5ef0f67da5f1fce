==============================
csi_engine integration notes
==============================

csi_engine is handed to chip integration as one flat hardened block in ASAP7,
230.688 x 144.180 um in the base outline, with two asynchronous clocks
(``core_clk`` at 888.888 ps and ``hclk`` at 2.5 ns) and two modes (``func``
and ``shift``). These notes give what the top needs to hook it up. The ports
and word formats are in *csi_engine interface*, the function and the plan in
*csi_engine: Type II CSI reconstructor and correlator*.

Figures below come from release 1.2 where they name run 19, one ``make
signoff`` of commit 6345f22 in a fresh clone, whose final databases the
sign-off (also with ``--release``) and every own check pass for both
revisions (record ``runs/release_1_2.rst``). Figures that name runs 17 and
18 come from release 1.1 (commit ecf236c, record ``runs/repeat.rst``,
section "Release 1.1"), whose RTL lacks the two mends of commit 6345f22.
Other figures come from
release 1.0: runs 14 and 14n, one ``make signoff`` of commit 28f8d00 (record
``runs/closure_base.rst``, section "Runs 14 and 14n, release 1.0"). Base
figures are the base outline's, those of the narrowed revision
(212.220 x 144.180 um), built from the same netlist by the same flow, the
``n`` run's. A figure from another run names it.

Hand-off views
==============

``make views VARIANT=base`` (or ``narrow``) builds the views from the
outline's final database into ``build/views/OUTLINE/``, and runs the flow
first where that database is missing. None of them is committed, except the
abstract and the pin order of each revision, which are kept in ``views/`` as
the hand-off contract and held equal to the rebuilt ones by the sign-off.

=============================  ============================================================
file                           contents and origin
=============================  ============================================================
``csi_engine.gds``             copy of the flow's ``6_final.gds``. The 20 SRAM cells in it
                               are empty, because the kit's SRAM macros have no layout
``csi_engine.pins``            pin order: every pin with its edge, layer and box, in order
                               along each edge (``scripts/pin_order.tcl``)
``csi_engine.lef``             abstract from ``write_abstract_lef -bloat_occupied_layers``:
                               the signal pins, VDD and VSS on M9, and M1 to M9 blocked over
                               the whole outline
``csi_engine_func_SS.lib``     timing views of the functional mode from
``csi_engine_func_TT.lib``     ``write_timing_model``, one openroad session for each corner
``csi_engine_func_FF.lib``     with only that corner's libraries loaded
``csi_engine_func_*.latency``  mean clock arrival at the block's registers for each clock,
                               measured in the session that wrote the view
``csi_engine.v``               copy of ``6_final.v``, which the flow writes without fill,
                               tap and decap cells and without supply ports
``csi_engine.spef``            copy of the flow's ``6_final.spef`` (OpenRCX with the kit's
                               ``rcx_patterns.rules``). The kit's rules hold one RC corner,
                               so this file serves SS, TT and FF
``sdc/``                       the sign-off constraints of both modes (``csi_engine_func.sdc``,
                               ``csi_engine_shift.sdc``) with every file that they source
``csi_engine_func.sdc``,       the same constraints as OpenSTA reads them at SS after the
``csi_engine_shift.sdc``       SPEF, written by ``write_sdc`` with every variable, query
                               and reference pin resolved
``sdc_view/``                  the copy of ``constraints/`` without ``set_driving_cell``
                               from which the timing views are written
                               (``scripts/view_sdc.tcl``)
``scan_chains.txt``            the flops of each scan chain in chain order, as the stitching
                               wrote them
=============================  ============================================================

The files under ``sdc/`` source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which exists only where the sign-off command is
installed. The written files under the view folder need nothing beyond
OpenSTA.

The timing views are written from an SDC without driving cells, because
``write_timing_model`` counts the clock port's driver into every arc, and in a
session with one corner, because with several corners loaded every view gets
the slow corner's clock-to-output. They carry setup and hold arcs for every
input that reaches a register, clock-to-output tables over the load for every
output, and ``min_clock_tree_path`` and ``max_clock_tree_path`` on both clock
pins.

``write_timing_model`` sets every ``set_timing_derate`` aside while it works,
cell and net, early and late, and it writes one clock-to-output for each
output edge, the latest one. As the first timing query of its session it
also leaves the routed wire of each output net out of that clock-to-output
(9.9 ps at SS on ``weight_valid`` in run 14). The view script therefore times every port
first, plainly and with the sign-off derates of ``constraints/derates.sdc``,
then write the model, and then write the timed figures into it
(``flow/timing_view.tcl``). Each view serves one check at the top:

=====  ==============================  =========================================
view   derates in it                   use at the top
=====  ==============================  =========================================
SS     sign-off OCV (0.95 early,       setup. Clock-to-output is the late
       1.05 late, SRAMs 0.90/1.10)     arrival, setup arcs are the derated ones
FF     sign-off OCV                    hold. Clock-to-output is the early
                                       arrival, hold arcs are the derated ones
TT     none                            estimates only, no sign-off check
=====  ==============================  =========================================

A Liberty arc holds one clock-to-output, so the SS view must not be used for
hold at the top, nor the FF view for setup. A top that checks hold at SS
needs a view written like the FF one at SS, which the flow does not build.
Every setup and hold arc of the model must be found again in the session's
plain timing within 0.01 ps, and the view is not written if one is missing.
A clock-to-output table keeps the model's slope over the load and is moved
so that it gives the timed arrival at the SDC's 10 fF plus the view pin's
capacitance, which is the load that a top with the same 10 fF reads it at.

Clocks and resets
=================

=========  ==========  =====  ===========================================
clock      period      pin    notes
=========  ==========  =====  ===========================================
core_clk   888.888 ps  north  everything but the AHB slave
hclk       2.5 ns      south  AHB-Lite slave, asynchronous to core_clk
both       10 ns       same   scan shift
=========  ==========  =====  ===========================================

The block assumes 27 ps of setup and 8 ps of hold uncertainty on both
clocks. Each clock pin drives one BUFx12f port buffer (2.7 fF at the pin). The
block's own tree starts there, so the top delivers the clock to the pin and
balances it as follows.

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. The top's tree must therefore feed each
clock pin of the block ahead of the registers it talks to by the block's mean
insertion delay:

======  ============================  ==========================  =================
corner  core_clk mean (tree min/max)  hclk mean (tree min/max)    from
======  ============================  ==========================  =================
SS      314.1 ps                      130.2 ps                    run 19 views
TT      237.2 ps                      98.8 ps                     run 19 views
FF      194.1 ps                      81.7 ps                     run 19 views
SS      307.2 ps (157.0 / 366.3)      124.2 ps (109.2 / 172.6)    run 14 views
TT      231.5 ps (120.6 / 277.5)      94.7 ps (83.8 / 130.6)      run 14 views
FF      189.1 ps (100.1 / 227.8)      78.4 ps (69.7 / 107.5)      run 14 views
======  ============================  ==========================  =================

The means are those of the ``.latency`` files and the ranges the views'
clock tree paths (rising edge), all without a driver at the clock pin. The
ranges of the release 1.2 views were not read out. The narrowed revision's
means are under Port budgets.

``core_rst_n`` and ``hresetn`` are asynchronous and active low, and the block
synchronizes each of them in every domain that uses it. The top must:

* hold each reset low for at least 12 cycles of ``core_clk`` and 4 cycles of
  ``hclk``, with both clocks running (10.7 ns in the functional mode);
* drive the resets free of glitches. They may be asserted and released alone
  or together, in any order;
* expect an access to a core register to end with ERROR until the
  core-in-reset flag clears, up to three ``hclk`` cycles after ``core_rst_n``
  rises.

The core does not use ``hclk``, which clocks only the AHB slave, the
core-in-reset flag and the acknowledge synchronizer. The top may stop
``hclk``, without glitches, while no register access is in progress (the data
phase of the last one has ended) and ``hresetn`` is high, and the core keeps
running. An access in progress when ``hclk`` stops waits until it runs again,
and a core reset during such a stop leaves the access waiting until an
``hclk`` reset.

The views give the resets setup arcs to their synchronizers' clocks
(at SS in run 19: ``core_rst_n`` -98.0 ps to ``core_clk`` and 63.2 ps to
``hclk``, ``hresetn`` -1.6 ps to ``hclk``) but
no port budget. In ``shift`` the resets bypass the synchronizers and are data
with half the 10 ns cycle outside.

Port budgets
============

Each interface splits the cycle between the block and the top. The outside
share is the delay in the port constraints, counted from the mean clock
arrival at the block's registers. The inside share is the rest of the cycle,
and it must hold the block's wire, the flop's setup, 27 ps of uncertainty and
the 5% derates. Every input is assumed driven by BUFx2_ASAP7_75t_R and every
output loads 10 fF.

=============  =====================================================  ========  ==================  =========
interface      ports                                                  clock     outside (top)       inside
=============  =====================================================  ========  ==================  =========
query, result  query_valid, query_data[31:0], result_ready in,        core_clk  580 ps              308.9 ps
               query_ready, result_valid, result_data[31:0] out
report ingest  report_valid, report_first, report_last,               core_clk  45%, 400.0 ps       488.9 ps
               report_data[63:0] in, report_ready out
port weights   weight_ready in, weight_valid, weight_data[47:0] out   core_clk  40%, 355.6 ps       533.3 ps
registers      hsel, haddr, htrans, hwrite, hsize, hwdata, hready     hclk      1250 ps             1250 ps
               in, hrdata, hreadyout, hresp out
scan           scan_in[6:0], scan_out[6:0]                            core_clk  50%, 444.4 ps       444.4 ps
scan           scan_in[7], scan_out[7]                                hclk      50%, 1250 ps        1250 ps
test controls  scan_en, test_mode                                     both      50% of each clock   \-
=============  =====================================================  ========  ==================  =========

The hold side of every interface is an outside delay of at least 0, counted
from the same mean arrival. In ``shift`` every port has half of the 10 ns
cycle on each side.

``make views-check`` holds the timing views to these budgets under a top with
one instance of the block, clocks propagated and the clock pins fed ahead by
the mean arrival. For an input the setup arc plus the mean arrival is the time
used, for an output the clock-to-output at 10 fF less the mean arrival. The
slack is the inside budget less the time used, the 27 ps and, for an input,
the BUFx2 driver. Worst port of each group at SS in the views of release
1.2 (run 19's base), with the sign-off derates at SS and FF (time used,
slack), all in ps. At TT or FF another port of the group can be the worst.

================  ===============  ==============  ===============  ==============
group             worst port       SS              TT               FF
================  ===============  ==============  ===============  ==============
north in, setup   result_ready     217.1, +57.2    134.1, +142.7    119.8, +158.6
north out         result_data[7]   232.5, +49.4    140.6, +141.3    79.2, +202.6
west in, setup    report_valid     382.5, +71.0    273.8, +182.2    228.9, +228.2
west out          report_ready     265.1, +196.8   160.6, +301.3    91.0, +370.9
east in, setup    weight_ready     189.2, +306.8   118.8, +380.8    104.7, +396.6
east out          weight_valid     333.7, +172.6   203.6, +302.7    114.9, +391.4
south in, setup   hsize[0]         403.0, +817.7   268.3, +953.1    222.1, +999.7
south out         hreadyout        199.0, +1024.0  128.5, +1094.5   79.1, +1143.9
scan in, setup    scan_in[3]       208.7, +206.8   118.5, +297.3    100.0, +316.2
scan out          scan_out[4]      303.0, +114.4   183.7, +233.8    106.7, +310.8
================  ===============  ==============  ===============  ==============

Input hold is met in every group at every corner, worst +16.5 ps
(``hwdata[5]``, FF). The mean clock arrival of ``core_clk`` is 314.1 ps at
SS, 237.2 ps at TT and 194.1 ps at FF, that of ``hclk`` 130.2, 98.8 and
81.7 ps.

``make views-check`` also holds each view's clock-to-output to the block's
own timing at that corner, within 0.5 ps. The reference is the netlist, the
SPEF and the sign-off constraints with their derates, timed in an OpenSTA
session of its own (``scripts/port_arrivals.tcl``), without the driving cell
that the sign-off sets on the clock ports, because the views count from the
clock pins, where the top's tree takes over. The check takes the latest
arrival of each output edge over every path group late and the earliest
early:

* SS: not earlier than the late arrival, for setup at the top;
* FF: not later than the early arrival, for hold at the top;
* TT: between the early and the late arrival.

Every output edge passes at every corner in both revisions of run 19, as
it did in runs 17 and 18, and the check fails on an FF view written the way of release 1.0 (no
derates, the late clock-to-output, the output wires left out), with 252
hold-side failures on run 14's database, worst ``hreadyout`` at 151.2 ps
against an early arrival of 137.0 ps.

The block's own sign-off counts its output budgets from the register that
its SDC picks as nearest the mean (``at_mean_arrival``), which may stand
20 to 30 ps after the mean at SS, while a top with these views counts them
from the mean. On run 15n's database the derated SS view left
``query_ready`` 9.2 ps short of the north budget while the sign-off passed
it at +11.8 ps. Since release 1.1 the flow's tree stage counts every
output's ``-max`` budget from the mean arrival at the slow corner, plus
10 ps (``flow/port_output_budget.tcl``), and the views of run 19 keep the
north outputs +49.4 ps (base) and +29.0 ps (narrowed) at SS.

The narrowed revision's views (run 19n) give a mean clock arrival of
299.9 ps for ``core_clk`` and 132.3 ps for ``hclk`` at SS (225.5 and
101.8 ps at TT, 184.1 and 84.7 ps at FF), and pass the same checks, worst
input hold +16.9 ps (``hwdata[0]``, FF). Its worst ports at SS (time used,
slack, in ps):

================  ===============  ==============
group             worst port       SS
================  ===============  ==============
north in, setup   result_ready     227.1, +47.9
north out         result_data[23]  252.9, +29.0
west in, setup    report_valid     383.3, +75.3
west out          report_ready     271.4, +190.5
east in, setup    weight_ready     206.7, +294.4
east out          weight_valid     416.5, +89.8
south in, setup   hsize[2]         366.3, +854.0
south out         hreadyout        186.8, +1036.2
scan in, setup    scan_in[6]       200.7, +214.6
scan out          scan_out[0]      255.0, +162.5
================  ===============  ==============

The top's tree must feed each revision's clock pins by that revision's own
mean arrival.

Pin order
=========

Pins sit on the die edge at a pitch of 0.192 um, each 0.2 um deep, on M4 on
the west and east edges and on M5 on the north and south edges. Each edge
keeps the order below, buses from bit 0 upwards. The spans are pin centers in
the base outline, read from its committed pin order file, which the
sign-off of run 14 held equal to the one rebuilt from its final database.

=====  =====  ====  =============================================================  ===========================
edge   layer  pins  order                                                          span (um)
=====  =====  ====  =============================================================  ===========================
west   M4     86    north to south: report_valid, report_first, report_last,       y 122.796 to 106.476
                    report_data, report_ready, scan_en, test_mode, scan_in,
                    scan_out
north  M5     70    west to east: query_valid, query_data, query_ready,            x 73.356 to 86.604
                    core_rst_n, core_clk, result_valid, result_data,
                    result_ready
east   M4     50    north to south: weight_valid, weight_data, weight_ready        y 70.956 to 61.548
south  M5     88    west to east: hclk, hresetn, hsel, htrans, hwrite, hsize,      x 188.556 to 205.260
                    haddr, hready, hwdata, hrdata, hreadyout, hresp
=====  =====  ====  =============================================================  ===========================

Each revision's pin order file (``views/base/csi_engine.pins``,
``views/narrow/csi_engine.pins``) lists every pin with its edge, layer and
box, in order along each edge, as ``scripts/pin_order.tcl`` writes it from
the routed database. The files are the hand-off contract, and the sign-off
holds each equal to the one rebuilt from the final database.

The narrowed revision removes the east 8% of the die (212.220 x 144.180 um).
Its 50 east pins move with the east edge, by 18.468 um, in the same order
and at the same heights. The north, south and west pins keep their
coordinates, since none lies in the removed strip (the south span ends at
x = 205.260 um). ``make pin-compare`` checks both rules on the two routed
databases.

Power
=====

The block has one supply pair, VDD and VSS (0.63 V at SS, 0.70 V at TT,
0.77 V at FF). Its pins are the M9 straps of its own grid: 21 straps of each
net, 1.6 um wide, from y = 2.151 to 142.029 um, at a pitch of 10.8 um (VSS
from x = 2.28 um, VDD from x = 4.28 um). The abstract blocks M1 to M9 over the
whole outline, so the top routes nothing across the block and feeds it from
above.

The IR figure assumes package bumps on a 40 um lattice for each rail, the VSS
lattice offset by 20 um in both directions, each bump feeding the M9 straps
of its net within a 16 um pad footprint (``scripts/bump_sources.tcl``,
``signoff/csi_engine.bumps-base.toml``, grid in ``flow/pdn.tcl``). In the
base outline that is 24 VDD bumps at (15.344 + 40 i, 12.09 + 40 j) um and
15 VSS bumps at (35.344 + 40 i, 32.09 + 40 j) um, in block coordinates. With
these feeds run 19 reads a static drop of 2.24% on VSS and 1.89% on VDD at
144.6 mW (TT, sustained workload), and run 19n 2.11% on VSS and 2.63% on VDD
at 144.1 mW on its own feeds. The figure is pessimistic, because the
check adds the specification's macro powers to each macro's own Liberty
power. The drop from the bumps outward belongs to the chip and adds to the
block's, so the 3% limit per rail is divided between the levels. A chip bump
map that differs from this lattice needs the IR check run again with its own
feed points. The narrowed revision keeps the lattice on its narrower grid
(``signoff/csi_engine.bumps-narrow.toml``, written by the same script from
its floorplan).

SRAM macros
===========

The block holds 20 macros of the kit: 16 ``fakeram_256x64`` (report store),
2 ``fakeram7_128x64`` (beam-index table) and 2 ``fakeram7_256x32`` (result
buffer). Their views are an abstract LEF and one typical Liberty view
(0.7 V, 25 C) with no layout. The block uses the typical view at every corner
and derates it by 10% early and late (``constraints/derates.sdc``). Every
timing and power figure through a macro is therefore an estimate. No port path
passes through a macro, since each is registered on both sides inside the
block, so the port arcs of the views do not depend on the SRAM model. The
block's GDS holds empty cells for the macros, which the chip's stream-out must
fill or keep as black boxes.

AHB-Lite hookup
===============

The slave takes ``hready`` from the fabric's ready multiplexer or, in a
fabric with this slave alone, tied to its own ``hreadyout``. Its address phase
capture has no reset. A transfer whose address phase is sampled in the two
release cycles of the slave's reset synchronizer is held in wait states and
served once the slave leaves reset. A held state lasts at most two cycles of
the reset, after which the slave returns to idle with ``hreadyout`` high, so a
held state left by power-up is cleared before the reset ends and no transfer
is served that was never made. The fabric must keep its masters idle while
``hresetn`` is low.

That rule came into ``rtl/ahb_slave.sv`` with commit 80e366a, and every run
from run 7 on routes it. The power-up bench (``make ahb-powerup``) ties
``hready`` to ``hreadyout`` and passes 12,000 seeds on the RTL in runs 14,
14n, 19 and 19n, and
``make ahb-powerup-bad`` requires it to find a transfer that was never made
on the slave of commit 87d39b0, which kept a held transfer through the whole
reset.

Scan and test controls
======================

=======  ===========  =============  ================================
mode     ``scan_en``  ``test_mode``  clocks
=======  ===========  =============  ================================
func     0            0              core_clk 888.888 ps, hclk 2.5 ns
shift    1            1              both 10 ns
=======  ===========  =============  ================================

* There are eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
  shift on ``core_clk`` (967 flops each in chains 0 to 5 and 968 in chain 6
  in runs 19 and 19n) and chain 7 on ``hclk`` (84 flops). The order is in
  ``scan_chains.txt``. Each scan input drives one BUFx2 at its pin.
* The scan flops (SDFH) have only an inverted output, so a chain may invert
  (in runs 19 and 19n chains 0 to 5 do). The shift simulation (``make
  scan-shift``) accounts for it and passed on the final netlists of runs 19
  and 19n.
* ``scan_en`` is also the test enable of the clock gates. ``test_mode``
  bypasses the reset synchronizers, so in ``shift`` the resets drive the logic
  directly.
* Reset and data synchronizer stages are not in the chains.
* In ``func`` both controls must be held at 0. The timing views are of this
  mode, and they give no arc for ``scan_en`` or ``test_mode``.

Known weaknesses
================

* Runs of the flow did not all pass before release 1.0, and release 1.0
  did not repeat in another clone (base setup +0.44 ps). Release 1.1's two
  runs built the same databases and passed both revisions. Release 1.2 was
  built once (run 19), and no second clone repeated it. Only views of
  release 1.2 (runs 19 and 19n) are a hand-off: the RTL of releases 1.1
  and 1.0 performs a register write cut by an ``hclk`` reset with the data
  of a master in reset, and rebuilds a user twice after two back-to-back
  reports.
* Release 1.2 keeps setup +14.88 ps at SS and hold +8.23 ps at FF in the
  base, setup +11.68 ps and hold +8.68 ps in the narrowed revision (run
  19), against the specification's closure aims of +5 and +6 ps.
* The sign-off command's notes on closing (``signoff help closing``) report
  that, timed flat inside a top, hold inside a block read 4 to 6 ps worse than
  for the block alone. Release 1.2 keeps 2 ps more than that, so the top's
  hold check should still time the block flat, from its netlist and SPEF,
  where it can.
* The clock gates sit 50 to 150 ps ahead of the register mean at SS, so every
  enable path loses that time. The tightest keeps +25.7 ps in run 8; in
  run 9 the unpacker's gate enable from ``report_valid`` was the worst path
  at global route (-21.9 ps in the flow's estimate), though not among the
  misses after routing; in run 12n it missed by 2.1 ps at SS, which the
  ECO's swap of the gate to its SLVT twin mends (run 12g); in runs 13n and
  14n it is the narrowed revision's worst path at sign-off, +2.3 ps.
* The SRAM clock lead is 12.5 to 80.2 ps at FF in run 19 (11.5 to 73.6 ps
  in run 19n), and the specification holds it only to be positive. Hold on
  every SRAM input is met (worst +8.2 ps at FF in run 19, +8.7 ps in run
  19n) with hold buffers.
* The IR figure is pessimistic, as said under Power.
* The scan shift and reset simulations have no cell delays.
* The views carry the sign-off derates and one clock-to-output per output
  (SS the late, FF the early one), so no view serves hold at SS.

Checking the views
==================

``make views-check`` reads each timing view back in OpenSTA alone (a warning
fails too), then under a top with one instance of the block, compares its
pins with the ports of ``csi_engine.v``, and holds its port timing to the
budgets above. It also reads the abstract back in OpenROAD and requires every
netlist port to be a signal pin of the same direction at the outline, the
supplies on M9, every metal layer blocked over the outline, and the
abstract's size equal to the layout's die. Inputs that the netlist never reads
(``query_data[23:18]``, ``hwdata[31:7]``, ``htrans[0]``) have no arc and are
listed as such.

On runs 14 and 14n, on both revisions of runs 17 and 18, and on runs 19
and 19n, every check passed at SS, TT and FF. ``make views-check-bad``
requires the check to fail on a view whose ``query_valid`` setup arcs were
made 400 ps slower (it fails on that pin alone, slack -283.0 ps at SS in
run 14), on a view cut short, and on an abstract without the pin
``weight_ready``. With a detailed route beside it, ``make views`` took
7 minutes on 4 threads in run 8.
