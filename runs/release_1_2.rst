Release 1.2: the RTL change of commit 6345f22, runs 19 and 19n
================================================================

Commit 6345f22 mends two defects of the RTL that runs 17 and 18 had laid
out (release 1.1), both found by driving the block from its ports:

- A register write cut by an ``hclk`` reset was performed with the data
  that the master drove in reset. The AHB slave loaded ``hwdata`` at the
  edge that started the core request, and for the two ``hclk`` edges
  between the fall of ``hresetn`` and the rise of its synchronized reset it
  still started requests. With CONTROL at 7 and a write of 7 to it cut that
  way, CONTROL read 0 after the reset. The slave now takes write data at
  the first edge of the data phase, and starts a write's request no earlier
  than the second edge after it, when the synchronized reset shows whether
  ``hresetn`` was low at either edge.
- Two good reports of one user back to back were rebuilt twice. The
  synthesizer's pending flag was set from ``report_done``, one cycle after
  ``write_done`` had set the valid flag that a start reads, so a start in
  that cycle left the flag set for the completion it had already read. The
  flag is now set from ``write_done`` and the unpacker's completing user,
  at the same edge as the valid flag.

The bench cases for both came in commit f18d573 (the ``hclk_reset`` run
cuts 42 writes at offsets across the data phase and starts 20 transfers
while ``hresetn`` is low; the ``rebuild_order`` run adds 8 trials of
repeated reports of one user). Run on the RTL of commit ecf236c in a
scratch checkout, they failed: CONTROL read ``00000000`` after an ``hclk``
reset 0.05 ns after the data edge, and 832 weight words left in 2
rebuilds where one was due. With commit 6345f22 they pass.

A new layout run of both revisions was chosen over an ECO: the slave
gained a write-data register and a two-bit counter (9 flops in the
netlist, which reads ``hwdata[6:0]`` only), and the synthesizer's pending
logic changed, while the project's ECO stage makes timing edits only
(delay cells, swaps, repeaters, clock net splits).

Run 19
------

Runs 19 and 19n are one ``make signoff`` of commit 6345f22 in a fresh clone
with an empty build folder and the locked limits copied beside it (they
left the committed limits file unchanged), started at 08:36 with an empty
environment but ``PATH``, at 7 threads a revision and 14 for each detailed
route. The narrowed revision ended with status 0 at 12:50 (248 minutes,
its detailed route and ECO 90 minutes). The base's flow ended at 13:19
(5_2_route 7,708 s with its ECO, peak 26.9 GB), its views at 13:41, and its
sign-off run gave SIGNOFF PASS at about 14:00::

  SIGNOFF PASS csi_engine-narrow: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS csi_engine-base: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The session that ran the make ended at 14:05, while the base's own clock
reports ran; that stopped the make before its base own checks and the pin
comparison. At 15:27 they were run in the same clone, on the same final
databases (sha1 of ``6_final.odb`` unchanged, ``2c0e40697126e1abbca0``
and ``291604cd1771119198df``), with the make targets that ``make signoff``
runs: ``own-checks``, ``scan-shift``, ``reset-x``, ``ahb-powerup``,
``views-check``, each with its ``-bad`` case, then ``pin-compare`` and
``pin-compare-bad``. All passed, and every failing case failed as it must.
Through its dependencies the first target also ran the GDS merge of
``make finish`` again; the recording and release runs below judged that
GDS.

The ECO read no setup miss in either revision. It put two delay cells in
the base (hold of ``g_bank[1].data0[62]`` at its scan input, 7.69 ps in
its own timing, and of ``g_channel[0].data0[54]``, 7.46 ps) and one in the
narrowed outline (``g_bank[1].data0[19]`` at its scan input, 5.46 ps, an
``HB3xp67``); the second rounds found no swap. The flow's WNS after global-route repair
was +9.9 ps (base) and +2.0 ps (narrowed).

=============================  =====================  =====================  =====================  =====================
figure                         run 18 (base)          run 19 (base)          run 18n (narrowed)     run 19n (narrowed)
=============================  =====================  =====================  =====================  =====================
setup/func/SS                  +9.91 ps               +14.88 ps              +10.67 ps              +11.68 ps
hold, worst                    +8.0 ps (FF)           +8.23 ps (FF)          +8.15 ps (FF)          +8.68 ps (FF)
port_skew/func/SS/core_clk     24.7 ps                35.4 ps                18.6 ps                19.6 ps
port skew, worst of modes      47.1 ps (shift, SS,    60.4 ps (shift, SS,    46.6 ps (shift, SS,    43.6 ps (shift, SS,
and clocks                     hclk)                  hclk)                  core_clk)              hclk)
slew/func/TT, clock pins       45.4 ps                45.9 ps                44.9 ps                43.4 ps
clock-pin slew at SS, own      52.0 ps                52.8 ps                52.2 ps                56.8 ps
slew, worst at SS              292.2 ps               301.9 ps               287.2 ps               310.6 ps
IR drop, worst rail            2.19% (VSS)            2.24% (VSS)            2.10% (VSS)            2.63% (VDD)
cells at synthesis             68,846                 68,861                 68,846                 68,861
placed cells                   72,619                 72,094                 71,423                 71,476
SLVT share                     22.21%                 22.58%                 22.29%                 22.43%
utilization, floorplan         46.19%                 46.14%                 53.31%                 53.25%
hold buffers, final            1,805                  1,743                  1,646                  1,603
views, north outputs at SS     +45.3 ps               +49.4 ps               +21.3 ps               +29.0 ps
=============================  =====================  =====================  =====================  =====================

The figures are the sign-off's and the own checks' of the runs; the hold
buffer counts come from ``scripts/hold_buffers.tcl`` on each final
database. The ``hclk`` scan chain holds 84 flops (75 in runs 14 and 14n),
the slave's new write-data register and counter among them.

Recording and release
---------------------

In a second clone at commit 3e7ecf3, whose design, constraints and flow
stage inputs equal those of 6345f22 (the commits between change the
bench, documents and the floorplan check), with its build folder a link to
run 19's, ``signoff run signoff/csi_engine.toml -D variant=base --record``
and ``-D variant=narrow --record`` wrote ``runs/signoff.csv`` from the
final databases of runs 19 and 19n, and ``--release`` then gave SIGNOFF
PASS on both, its record check comparing 22 figures with the file::

  --record:  SIGNOFF PASS csi_engine-base: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  --record:  SIGNOFF PASS csi_engine-narrow: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  --release: SIGNOFF PASS csi_engine-base: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  --release: SIGNOFF PASS csi_engine-narrow: 29 passed; not applicable: lock, frozen, antenna, levels, faults

These runs use that commit's bench, which adds the cases above, in the
bench, gatesim and mutants checks. Of the 107 figures of each revision's
report, all but four equal those of run 19's own sign-off run: the RTL
simulation's run time, the bench's shortest and longest runs (7,041 and
79,977 cycles against 4,116 and 56,496, from the new cases), and the share
of control mutants caught, 95% against 90%. Run 19's draw at commit 6345f22
left mutants 99 (the held-transfer counter's increment in the AHB slave)
and 103 alive; the bench of commit f18d573 catches 99, and 103 is the
known survivor (design review, "Mutation testing").

What was not run
----------------

- No second ``make signoff`` in another clone: release 1.2 was built once,
  where release 1.1 was built twice with equal databases.
- The sign-off's lock check was not applicable in the clones, as in runs
  14 and 14n; ``signoff lock`` passed in the working checkout at commit
  3e7ecf3.
