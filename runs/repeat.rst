===========================================
Release 1.1: repeatable build, closure aims
===========================================

A rebuild of release 1.0 (commit 3b68b25, whose build inputs are those of
28f8d00) in a fresh clone gave other layouts than runs 14 and 14n, and a
setup margin of +0.44 ps in place of +2.0 ps. The netlist and the floorplan
of both builds were equal, and the databases parted at macro placement.

Cause
-----

The macro placement stage also sources ``flow/port_regions.tcl``, which
collects the flops at the north pins and the cells of the result port and
adds them to the region ``north_ports`` and to the fence group
``north_port_fence``. Both lists were made unique with ``lsort -unique`` on
the odb objects themselves. The Tcl name of an odb object is its memory
address, so the sort gave another order in each run, and the region and the
group held the same cells in another order. The global placer takes a
group's cells in that order, so every stage from there on differed.

It was shown by running the macro placement stage twice, side by side, from
run 14's own floorplan database of the base outline (``2_1_floorplan.odb``,
sha1 ``d04110555d1b9b7368dd``), at commit 3b68b25:

=====================  ========================  =========================
database               sha1 (first 20 digits)    group and region members
=====================  ========================  =========================
run 14, in its run     ``05fe0313ad8663d1d606``
first repeat           ``38223edeb3b6b876c92d``  296 lines
second repeat          ``50686a1da5ff8516b682``  296 lines, the same set
=====================  ========================  =========================

A dump of the members in database order differed from the sixth line on::

   6,7d5
   <   u_result_buffer/u_result_port/_170_
   <   u_result_buffer/u_result_port/_138_
   11a10,13
   >   u_result_buffer/u_result_port/_170_
   >   u_result_buffer/u_result_port/_138_
   >   u_result_buffer/u_result_port/result_data\[16\]$_DFF_P_
   >   u_result_buffer/u_result_port/_221_

Fix
---

The hook now orders the members, and the nets that it walks, by name
(commit ecac409). The same two repeats then gave one database,
``7c167d24787b2bfa9f6d``.

Other sources that were tested:

- The clone's location. Synthesis writes ``src`` attributes with the
  source path (8,746 of them in ``1_2_yosys.v``), so the netlist file
  differs from clone to clone. The database read from it does not carry
  them: ``1_synth.odb`` was ``e0999527e78cdb647109`` in run 14, in the
  rebuild of release 1.0 (another clone) and in both repeats below, and the
  floorplan ``d04110555d1b9b7368dd`` in all of them.
- Iteration order in the other hooks. Every other sort in ``flow/`` is on
  numbers with ties broken by name, or on names; ``flow/macro_clock.tcl``
  reads an array keyed by odb objects but sorts its taps by name and then
  by distance. The ECO plans key their dictionaries by names.
- Time, environment and folder. The ECO reads the clock only for the run
  times in its record, which is no input to a database.
- Threads. The repeats below ran each stage at 7 threads, side by side.
- The two revisions side by side. Each has its own results, ECO, check and
  view folders; the narrowed outline copies the base synthesis once, before
  both start. Their detailed routes share only the lock that keeps them one
  after the other.

Repeats
-------

One checkout, two work folders, synthesis to detailed placement of the base
outline at 7 threads, both at once, with the fix:

=======================  ======================  ======================
stage                    first                   second
=======================  ======================  ======================
1_synth                  e0999527e78cdb647109    e0999527e78cdb647109
2_1_floorplan            d04110555d1b9b7368dd    d04110555d1b9b7368dd
2_2_floorplan_macro      7c167d24787b2bfa9f6d    7c167d24787b2bfa9f6d
2_3_floorplan_tapcell    88e3879d1f3f60ee4f7d    88e3879d1f3f60ee4f7d
2_4_floorplan_pdn        4e79b596dc8f359a7ad4    4e79b596dc8f359a7ad4
3_3_place_gp             e5cf2503595c009b93f8    e5cf2503595c009b93f8
3_4_place_resized        dd4f30de885292aec27e    dd4f30de885292aec27e
3_5_place_dp             a0ce8816c12fe730deaf    a0ce8816c12fe730deaf
=======================  ======================  ======================

Two clones of commit ecac409 at different paths, on one machine, built at
the same time: run 15 is a whole ``make signoff`` (both revisions at 7
threads each), and the second clone ran ``make grt`` for the base outline
alone at 7 threads under ``nice``. Their databases were equal through
global routing:

=======================  ======================  ======================  ======================
stage                    run 15, base            second clone, base      run 15, narrowed
=======================  ======================  ======================  ======================
1_synth                  e0999527e78cdb647109    e0999527e78cdb647109    (the base's)
2_1_floorplan            d04110555d1b9b7368dd    d04110555d1b9b7368dd    97cfff8e259ac3b64b40
2_2_floorplan_macro      7c167d24787b2bfa9f6d    7c167d24787b2bfa9f6d    03dc0a44d98e4f2e19a1
2_3_floorplan_tapcell    88e3879d1f3f60ee4f7d    88e3879d1f3f60ee4f7d    be4e5e7c37ff3f054fe5
2_4_floorplan_pdn        4e79b596dc8f359a7ad4    4e79b596dc8f359a7ad4    59b9f01cddffd129181f
3_3_place_gp             e5cf2503595c009b93f8    e5cf2503595c009b93f8    8a680a721f07227f69f4
3_4_place_resized        dd4f30de885292aec27e    dd4f30de885292aec27e    2ecae089e78c575075d5
3_5_place_dp             a0ce8816c12fe730deaf    a0ce8816c12fe730deaf    05fcc8069d58ae27a638
4_1_cts                  aca34a24791b90a25e01    aca34a24791b90a25e01    af5a4f50a518789670eb
5_1_grt                  75cf2fc6508722da0dc3    75cf2fc6508722da0dc3    c7ab3d697d18916d36d7
=======================  ======================  ======================  ======================

The narrowed floorplan equals that of run 14n and of the rebuild of release
1.0 (``97cfff8e259ac3b64b40``); its macro placement differs from both,
because the fence now holds its cells in name order.

Run 16 is a ``make signoff`` of commit 66dcfb6, whose build inputs
are those of ecac409 (it changes only the views and their check), in a third
clone at another path, started an hour after run 15 under ``nice`` and with
run 15's route lock. Its narrowed revision matched run 15n through detailed
routing and its ECO plans, and parted in the ECO's second routing pass (its
base matched run 15's through global routing, where it was stopped):

==========================  ======================  ======================
stage, narrowed outline     run 15n                 run 16n
==========================  ======================  ======================
1_synth to 5_1_grt          as in the table above   equal, every stage
eco/5_2_route_before_eco    1ed012b103d12abd23ab    1ed012b103d12abd23ab
5_2_route (after the ECO)   8521d0aa384a5b9533d2    d895e422fa5b59eb2cd9
6_1_fill                    51dd49fcb8c055ab30ef    610d2b5bcd3c49ebd72c
6_final                     328da3db5da89b31f7f7    2701c92069507e893112
==========================  ======================  ======================

Both ECOs planned and made the same edits (the records differ only in their
run times), and the final DEF (1,697,817 lines), the final netlist and the
extracted SPEF (but for its date) are equal. The two route databases are of
one size and differ in 230 bytes, in three places, each a short list of
4-byte ids in another order (for example ``0x4cbb 0x4cba 0x4cb9 0x4cb8``
against ``0x4ccb 0x4cca 0x4cbb 0x4cba``). They read as the ids of pin
access points that the router's incremental pass made for the five new
delay cells on 14 threads, in the order in which its threads finished; the
main detailed route, with the same thread count, repeated exactly. This is
not yet fixed: the design repeats through the final database, but its
database hash does not repeat after an ECO that places cells. Commit
ecf236c drops the access points after that pass (section "Fixes of commit
ecf236c"), and runs 17 and 18 repeat through the final database (section
"Release 1.1").

The sign-off reports of runs 15n and 16n hold the same 107 figures but one,
the RTL simulation's run time (2.307 and 2.294 s). Run 16 went no further
than that: its base was stopped after global routing to give the route
lock to run 15's resumed base, and its narrowed revision ended by a signal
during the reset run, after SIGNOFF PASS, the own clock and cell-mix checks
and the scan shift runs had passed; the cause of that signal was not found.

Thread counts and wall time
---------------------------

``make signoff`` ran both revisions at 12 threads each on 15 cores. The
counts are now pinned in ``flow/flow.mk``: 7 a revision for every stage but
detailed routing, and 14 for detailed routing and the ECO inside it, which
run one revision at a time. Global routing now runs outside the route lock,
at 7 threads. Run 15n, the narrowed revision, took 109 minutes from
synthesis to the end of its own checks (detailed routing with its ECO 45
minutes), against 3 h 22 min for the whole of runs 14 and 14n.

The base of run 15 did not finish in that ``make signoff``. Its detailed
route was killed by the kernel's out-of-memory killer 11 minutes in, at
24.7 GB, while the narrowed revision's sign-off run, the second clone's
flow and two view checks ran beside it. The base was then resumed in the
same clone with ``make signoff-revision VARIANT=base``, from its global
route database.

Closure aims
------------

The specification now sets two aims above the sign-off's bars (section
"Closure aims"): setup in ``func`` at SS at +5 ps or more on every endpoint,
and hold at +6 ps or more in every mode and corner. Two changes serve them.

- Setup repair after the tree and at global route aims 12 ps above zero
  (``ROUTE_SETUP_MARGIN``). Timed in ``func`` at SS, the endpoints under
  20 ps at global route in runs 14 and 14n came out of detailed routing
  6.6 ps worse at the 5th percentile in the base (327 endpoints, the worst
  19 ps, all on the report store's bank controls) and better in the
  narrowed outline (287 endpoints, the 1st percentile +0.4 ps). The margin
  is the aim plus 7 ps.
- The ECO plans every endpoint under 7 ps of setup and 8 ps of hold in its
  own timing, where it planned only misses before. On run 14's routed
  database, before its ECO, that plan took 14 threshold swaps and 7 delay
  cells where the old one took 9 swaps and one delay cell.

At global route, in the same ``func`` timing at SS, the margin left far
fewer endpoints near zero, though the worst one was no better:

==========  =====================  =====================  =========================
outline     run                    worst at global route  endpoints under 5 / 12 ps
==========  =====================  =====================  =========================
base        14 (margin 0)          -1.58 ps               101 / 199
base        15 (margin 12 ps)      -7.43 ps               5 / 14
narrowed    14n (margin 0)         -1.14 ps               69 / 165
narrowed    15n (margin 12 ps)     -5.27 ps               8 / 38
==========  =====================  =====================  =========================

Runs 15 and 15n
---------------

Runs 15 and 15n are one ``make signoff`` of commit ecac409 in a fresh clone
with an empty build folder and the locked limits beside it, started at
16:09. The narrowed revision went through in 109 minutes: SIGNOFF PASS with
30 checks, every own check and failing case as it must, views as that commit
writes them. The base's detailed route was killed for memory (see above) and
resumed at 18:34 with ``make signoff-revision VARIANT=base`` in the same
clone; its make ended with status 0 at 20:01, and the pin comparison of both
routed databases passed, its failing case failing as it must
(``pin_compare.txt``).

::

  SIGNOFF PASS csi_engine-narrow: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS csi_engine-base: 30 passed; not applicable: frozen, antenna, levels, faults

The narrowed ECO read no setup miss (worst +6.26 ps, two endpoints under
7 ps, each mended by one threshold swap) and put delay cells on five
endpoints under 8 ps of hold; its second round found nothing. The base
ECO read one setup miss, lane 0's ``term_ri[19]`` at -2.38 ps, which the
register swap took to +3.44 ps and a repeater on its 65 ps wire took
further, and put delay cells on ten endpoints under 8 ps of hold. One of
them, ``g_bank[1].u_copy0``'s ``wd_in[61]`` at +6.63 ps, shares its
write-data net with the copy 1 macro's pin, and after the net was rerouted
that pin read +3.31 ps. The second round makes no routed edit, so the base
misses the hold aim there.

=============================  ====================  ====================  ====================  ====================
figure                         run 14 (base)         run 15 (base)         run 14n (narrowed)    run 15n (narrowed)
=============================  ====================  ====================  ====================  ====================
flow WNS, detailed placement   -90.86 ps             -90.83 ps             not recorded          -61.27 ps
flow WNS, global route         -0.35 ps              -2.59 ps              \-                    -5.27 ps
ECO edits                      9 swaps, 1 delay      1 register swap, 1    1 delay cell          2 swaps, 5 delay
                               cell, 1 repeater      repeater, 10 delay                          cells
                                                     cells
setup/func/SS                  +2.0 ps               +9.31 ps              +2.3 ps               +8.98 ps
hold, worst                    +6.6 ps (FF)          +3.31 ps (FF)         +4.2 ps (shift, TT)   +8.1 ps (FF)
port_skew/func/SS/core_clk     23.0 ps               17.5 ps               42.8 ps               18.1 ps
port skew, worst of modes      50.0 ps (shift, SS,   47.3 ps (shift, SS,   \-                    45.5 ps (shift, SS,
and clocks                     core_clk)             hclk)                                       core_clk)
slew/func/TT, clock pins       45.5 ps               44.4 ps               53.6 ps               45.6 ps
slew, worst at SS              295.4 ps              303.5 ps              305.3 ps              285.5 ps
IR drop, worst rail            2.29%                 2.20%                 2.12%                 2.10%
placed cells                   72,556                72,612                71,727                71,423
cell area                      9,315 um2             9,321 um2             9,235 um2             9,218 um2
wire length                    479,156 um            478,926 um            458,751 um            457,028 um
SLVT share                     21.77%                22.43%                21.64%                22.29%
hold buffers, final            1,784                 1,812                 1,979                 1,646
=============================  ====================  ====================  ====================  ====================

The hold buffer counts come from ``scripts/hold_buffers.tcl`` on each final
database; the other figures are the sign-off's and the own checks' of the
runs. Both revisions' figures were recorded in ``runs/signoff.csv`` in the
run's clone (``signoff run signoff/csi_engine.toml -D variant=narrow
--record``, then ``-D variant=base --record``). ``--release`` was not run,
because no release is marked.

Timing views
------------

Commit 66dcfb6 writes the SS and FF views with the sign-off derates and
holds each output's clock-to-output to the block's own timing
(``doc/integration.rst``). On the final databases of runs 15 and 15n, in a
checkout of that commit (``make views-check views-check-bad``), every
output passed that comparison at SS, TT and FF in both revisions, and on
the base the FF view written the old way failed it as it must. The port
budgets then failed once, on the narrowed outline:

::

  FAIL query_ready clock-to-output: 595.1 ps, 291.1 ps from the mean arrival, budget 308.9 ps inside, slack -9.2 ps

The base keeps +21.2 ps there. Run 15n's sign-off passes the port at
+11.8 ps, because its output delay counts from the register that the SDC's
``at_mean_arrival`` picks (clocked at 343.8 ps at SS), while the view check
counts from the mean arrival (320.7 ps). ``query_ready``'s own register is
clocked at 347.3 ps. That check also left ``views-check-bad`` failing on
the narrowed outline at its slow-pin case, which expects one FAIL line
alone, so the case of the old FF view did not run there.

Fixes of commit ecf236c
-----------------------

Three changes follow from runs 15, 15n and 16n.

Access points after the ECO. A dump of the access points of the two route
databases (``odb`` in Python: each access point's id, master pin, position
and layer) gave the same 19,665 access points in both. Only ids 19636 to
19649 differed, all of them pins of ``HB1xp67_ASAP7_75t_R``, the ECO's delay
cell, and the same 14 access points stood at those ids in another order; the
instances' pin-access indices were equal. OpenROAD's public source makes the
access patterns of placements that are new to the router in a parallel loop
(``FlexPA::updateDirtyInsts``); the installed build's source was not read.
The access points are the router's working data: no later stage of the flow
reads them, and a router session on the database makes them again. The ECO
now drops them after its second routing pass. Dropped from run 15n's and run
16n's route databases in a session of their own, the two databases written
were byte for byte equal (sha1 ``d738bc59ef68907dbcd4``).

Loads that stay on a split net. The ECO plan now gives a delay cell to each
load that stays on a net that a planned delay cell splits, where that load
holds less than the hold margin plus ``ECO_HOLD_SPLIT_WINDOW`` (8 ps), and
each mode's plan is timed with the earlier modes' delay cells in place. Its
planning was run on run 15's base database before the ECO (both modes, in
a checkout of this commit, nothing written back): the copy 1 macro's
``wd_in[61]``, at +8.96 ps at FF in ``func`` before the ECO, read +3.28 ps
in the plan's own timing once the copy 0 pin's probe cell had split the
net, and took a delay cell of its own (+24.55 ps with it)::

  ECO shift hold u_report_store/g_bank[1].u_copy1/u_macro/wd_in[61] 3.28 ps on the net that u_report_store/g_bank[1].u_copy0/u_macro/wd_in[61] leaves: HB1xp67_ASAP7_75t_R gives 24.55 ps

Output budgets from the mean. The flow's SDC counts port budgets from the
register that ``at_mean_arrival`` picks as nearest to the mean over both of
the session's corners. In run 15n that was
``u_report_store/g_bank[6].wdata[56]``; timed at SS on the final netlist
and SPEF with the flow's SDC it was clocked 30.9 ps after the mean (351.5
against 320.6 ps), so the flow read ``query_ready`` at +19.6 ps, the
sign-off at +11.8 ps (its reference clocked 23.2 ps after the mean), and
the views check, which counts from the mean, at -9.2 ps. The path starts
at a scan flop whose QN drives 19.4 fF with a 247 ps slew (163.6 ps from
clock to QN). The tree stage now raises each output's ``-max`` delay by
the time that its reference is clocked after the mean at the slow corner,
plus ``PORT_OUTPUT_MARGIN`` (10 ps). On run 15n's tree database that read
+25.7 ps for ``core_clk`` and +11.6 ps for ``hclk``, and took
``query_ready`` from +37.6 to +2.0 ps in the flow's timing, which setup
repair then raises to its 12 ps aim.

Release 1.1
-----------

Runs 17 and 18 are two ``make signoff`` runs of commit ecf236c, in two
fresh clones at different paths (``/var/cache/csi_engine/r17/repo`` and
``.../r18/repo``), each with an empty build folder and the locked limits
beside it, at 7 threads a revision and 14 a route, with one route lock for
both. Run 17 started at 20:59 and run 18 at 22:04. Run 17's base route was
killed by the kernel's out-of-memory killer at 22:32, at 26.5 GB, while run
18's two global routes and run 17n's sign-off run ran beside it; it was
resumed at 22:34 with ``make signoff-revision VARIANT=base`` in the same
clone, from its global-route database. A 32 GB swap file was then added to
the machine (it is not part of the project); run 18's base route later used
up to 15 GB of it while two sign-off runs ran beside it, and finished.

The first 20 hex digits of each stage database's sha1, as ``make
stage-hashes`` wrote them in each run (full hashes in ``stage_hashes.txt``):

==========================  =========  ========================  ========================  =======
stage                       revision   run 17                    run 18                    result 
==========================  =========  ========================  ========================  =======
1_synth                     base       ``e0999527e78cdb647109``  ``e0999527e78cdb647109``  equal
2_1_floorplan               base       ``d04110555d1b9b7368dd``  ``d04110555d1b9b7368dd``  equal
2_2_floorplan_macro         base       ``7c167d24787b2bfa9f6d``  ``7c167d24787b2bfa9f6d``  equal
2_3_floorplan_tapcell       base       ``88e3879d1f3f60ee4f7d``  ``88e3879d1f3f60ee4f7d``  equal
2_4_floorplan_pdn           base       ``4e79b596dc8f359a7ad4``  ``4e79b596dc8f359a7ad4``  equal
3_3_place_gp                base       ``e5cf2503595c009b93f8``  ``e5cf2503595c009b93f8``  equal
3_4_place_resized           base       ``dd4f30de885292aec27e``  ``dd4f30de885292aec27e``  equal
3_5_place_dp                base       ``a0ce8816c12fe730deaf``  ``a0ce8816c12fe730deaf``  equal
4_1_cts                     base       ``fbd2377f78e3c07c6e02``  ``fbd2377f78e3c07c6e02``  equal
5_1_grt                     base       ``05096f179e90694c8023``  ``05096f179e90694c8023``  equal
eco/5_2_route_before_eco    base       ``6965c7d9fe634f29f912``  ``6965c7d9fe634f29f912``  equal
5_2_route                   base       ``2313021134a219123abe``  ``2313021134a219123abe``  equal
5_3_fillcell                base       ``e8387c8d7a682af1a359``  ``e8387c8d7a682af1a359``  equal
6_1_fill                    base       ``e8387c8d7a682af1a359``  ``e8387c8d7a682af1a359``  equal
6_final                     base       ``ac47fee4937745642f94``  ``ac47fee4937745642f94``  equal
1_synth                     narrow     ``e0999527e78cdb647109``  ``e0999527e78cdb647109``  equal
2_1_floorplan               narrow     ``97cfff8e259ac3b64b40``  ``97cfff8e259ac3b64b40``  equal
2_2_floorplan_macro         narrow     ``03dc0a44d98e4f2e19a1``  ``03dc0a44d98e4f2e19a1``  equal
2_3_floorplan_tapcell       narrow     ``be4e5e7c37ff3f054fe5``  ``be4e5e7c37ff3f054fe5``  equal
2_4_floorplan_pdn           narrow     ``59b9f01cddffd129181f``  ``59b9f01cddffd129181f``  equal
3_3_place_gp                narrow     ``8a680a721f07227f69f4``  ``8a680a721f07227f69f4``  equal
3_4_place_resized           narrow     ``2ecae089e78c575075d5``  ``2ecae089e78c575075d5``  equal
3_5_place_dp                narrow     ``05fcc8069d58ae27a638``  ``05fcc8069d58ae27a638``  equal
4_1_cts                     narrow     ``d705dbb8b261ed77d45a``  ``d705dbb8b261ed77d45a``  equal
5_1_grt                     narrow     ``fa735f0c49a042ffe1f0``  ``fa735f0c49a042ffe1f0``  equal
eco/5_2_route_before_eco    narrow     ``adad7cc3c9672dcbe936``  ``adad7cc3c9672dcbe936``  equal
5_2_route                   narrow     ``f9a1c129c9d2ed5c5add``  ``f9a1c129c9d2ed5c5add``  equal
5_3_fillcell                narrow     ``c531de4e88693a2d85b7``  ``c531de4e88693a2d85b7``  equal
6_1_fill                    narrow     ``c531de4e88693a2d85b7``  ``c531de4e88693a2d85b7``  equal
6_final                     narrow     ``4bc5e7678580e9f81bca``  ``4bc5e7678580e9f81bca``  equal
==========================  =========  ========================  ========================  =======

Every stage database is equal between the two runs in both revisions,
through the routed database after the ECO and the final database. Each
ECO made the same edits (the records differ only in run times), and the
sign-off reports of the two runs hold the same figures but the RTL
simulation's run time (107 figures each). In runs 15n and 16n the route
database after the ECO differed in the order of 14 access points; with the
access points dropped after the ECO's second pass, it repeats.

The narrowed revision's databases equal run 15n's through detailed
placement: the tree stage is the first that commit ecf236c changes.

Both runs gave SIGNOFF PASS for both revisions (30 checks passed each,
lock included; not applicable: frozen, antenna, levels, faults), and every
own check and its failing case passed as it must, the views check among
them. Run 18's ``make signoff`` exited with status 0 (wall time 219 minutes, with run 17 and its resumed base beside it for most of it; the base revision 216 minutes, the narrowed 175). Run 17's
make exited with status 2 because its base had failed; the resumed base's
``make signoff-revision`` exited with status 0, and the pin comparison and
its failing case were then run in that clone and passed as they must.
``signoff run ... --release`` gave SIGNOFF PASS on both revisions of run 17
(its base's first try was stopped by hand to free memory for run 18's
route, and run again) and of run 18, where it followed ``--record``, whose
figures are in ``signoff.csv`` (``--release`` refuses to run together with
``--record``).

====================================  ===================  ===================  ===================  ===================
figure                                run 15 (base)        runs 17, 18 (base)   run 15n (narrowed)   runs 17n, 18n
====================================  ===================  ===================  ===================  ===================
ECO edits                             1 register swap, 1   10 swaps, 19 delay   2 swaps, 5 delay     1 swap, 5 delay
                                      repeater, 10 delay   cells, 3 hold        cells                cells
                                      cells                buffers removed, 1
                                                           repeater
setup/func/SS                         +9.31 ps             +9.91 ps             +8.98 ps             +10.67 ps
hold, worst (FF)                      +3.31 ps             +8.0 ps              +8.1 ps              +8.15 ps
port_skew/func/SS/core_clk            17.5 ps              24.7 ps              18.1 ps              18.6 ps
port skew, worst of modes and clocks  47.3 ps              47.1 ps              45.5 ps              46.6 ps
IR drop, worst rail                   2.20%                2.19%                2.10%                2.10%
placed cells                          72,612               72,619               71,423               71,423
SLVT share                            22.43%               22.21%               22.29%               22.29%
hold buffers, final                   1,812                1,805                1,646                1,646
north outputs, derated SS view        +21.2 ps             +45.3 ps             -9.2 ps              +21.3 ps
(slack from the mean arrival)         (query_ready)        (query_ready)        (query_ready)        (result_valid)
====================================  ===================  ===================  ===================  ===================

The base ECO of runs 17 and 18 planned the copy 1 macro's ``wd_in[61]`` as
a load that stays on a split net (+3.53 ps in its timing once the copy 0
pin's cell took it off) and gave it its own delay cell. Its second round
left ``u_overlap_kernel/tag[3]`` at +8.00 ps, which sign-off reads at
+8.0 ps (``hold/func/FF`` +7.997 ps), the base's worst hold. The base's
setup miss before the ECO, lane 0's ``term_ri[19]`` at -15.03 ps, took a
register swap and a repeater; the worst setup after it is +9.91 ps on
``term_ir[18]`` of the same lane.

What was not run
----------------

- A second uninterrupted ``make signoff`` of commit ecf236c: run 17's base
  was resumed from its global route.
- Pin access for the new cells on one thread, or the ECO's second pass in
  a session of its own: the access points are dropped instead.
- ``--release`` on runs 15 and 15n.
