====
Runs
====

Every run of the flow that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks and wire parasitics estimated from
placement, 27 ps of setup uncertainty and 5% derates (10% on the SRAMs).
"flow SDC" is the flow's own constraints, in which ``scan_en`` is left free so
that shift paths are repaired too; "func" is the sign-off SDC of the
functional mode, read by ``scripts/placed_timing.tcl``. Runs 5 and 6 have a clock
tree and routing: their WNS and TNS are the sign-off's, with propagated clocks
and extracted parasitics, and their hold is the sign-off's worst over both modes
and all corners.

=====  =========  ================  ==============  ==============  ======  ========  =====  ==================
run    commit     stage reached     WNS (ps)        TNS (ps)        hold    overflow  DRC    std-cell area
=====  =========  ================  ==============  ==============  ======  ========  =====  ==================
1      working    global placement  -825.9 flow     -5,071,191      \-      \-        \-     8,862 um2
2      working    detailed place    -145.3 flow     -7,683          \-      \-        \-     8,901 um2
3      8b672cc    detailed place    -64.8 flow,     -29,403 flow,   \-      \-        \-     8,914 um2
                                    -58.1 func      -2,304 func
4      02cfe3a    detailed place    -28.8 flow,     -3,467 flow,    \-      \-        \-     8,925 um2
                                    -28.8 func      -3,442 func
5      572d2d6    GDS, whole        -12.9 func      -17.5 func      -8.9    0         8      9,559 um2
                  sign-off
6      87d39b0    GDS, whole        -29.4 func      -883.8 func     +8.9    0         0      9,534 um2
                  sign-off, clean
                  clone
7      311dc41    GDS, whole        -16.6 func      -29.5 func      -12.0   0         0      9,525 um2
                  sign-off before
                  the ECO
7n     311dc41    global route,     -97.6 flow      \-              \-      0         \-     \-
                  narrowed
7e     2a4831e    run 7 and its     -18.2 func      -127.2 func     +4.7    0         0      9,527 um2
                  ECO, whole
                  sign-off
8      19243f2    GDS, whole        +1.6 func       0               +1.9    0         0      9,316 um2
                  sign-off, clean
                  clone
8n     19243f2    GDS, narrowed,    +3.5 func       0               +5.7    0         0      9,228 um2
                  whole sign-off
8t     bc49470    tree stage,       +0.07 flow      \-              \-      \-        \-     \-
                  narrowed, from
                  run 8n's
                  placement
9      bc49470    GDS, whole        -34.7 func      -261.5 func     +2.4    0         0      9,365 um2
                  sign-off, clean
                  clone
9n     bc49470    GDS, narrowed,    +2.2 func       0               +5.4    0         0      9,218 um2
                  whole sign-off,
                  same clone
9e     working    run 9's route     -16.0 func      -102.1 func     +2.4    0         \-     \-
                  stage again with
                  the new setup
                  repeater rule;
                  slack and clocks
                  checks only
10     1e049c0    GDS, whole        +1.3 func       0               +1.9    0         0      9,321 um2
                  sign-off, clean
                  clone
10n    1e049c0    GDS, narrowed,    +4.6 func       0               +3.0    0         0      9,196 um2
                  whole sign-off,
                  same clone
10e    9c06aef    run 10's route    -0.7 func       -0.7 func       +1.9    0         0      9,321 um2
                  stage again with
                  the ECO's clock
                  net split; whole
                  sign-off, no
                  views
10f    7a44f8b    run 10e's routed  +1.3 func       0               +1.9    0         0      9,321 um2
                  database with
                  the ECO's second
                  round; whole
                  sign-off
11     5a75e24    GDS, whole        +4.5 func       0               +2.1    0         0      9,330 um2
                  sign-off, clean
                  clone
11n    5a75e24    GDS, narrowed,    -8.3 func       -51.9 func      +7.2    0         0      9,210 um2
                  whole sign-off,
                  same clone
12     2813620    detailed route    \-              \-              \-      0         \-     \-
                  killed (out of
                  memory)
12n    2813620    GDS, narrowed,    -2.1 func       -2.1 func       +5.9    0         0      9,212 um2
                  whole sign-off,
                  same clone
12g    6f72db5    run 12n's routed  +6.3 func       0               +5.9    0         0      9,212 um2
                  database with
                  the clock gate
                  swap; whole
                  sign-off
12h    03eaadb    run 12n's route   +6.2 func       0               +5.9    0         \-     \-
                  stage again;
                  slack, clocks
                  and electrical
                  checks only
13     625b012    GDS, whole        -4.3 func       -4.3 func       +2.6    0         0      9,313 um2
                  sign-off, clean
                  clone
13n    625b012    GDS, narrowed,    +2.3 func       0               +4.2    0         0      9,235 um2
                  whole sign-off,
                  same clone
13b    6354f81    run 13's route    +0.3 func       0               +2.6    0         0      9,313 um2
                  stage again;
                  whole sign-off
14     28f8d00    GDS, whole        +2.0 func       0               +6.6    0         0      9,315 um2
                  sign-off, clean
                  clone
14n    28f8d00    GDS, narrowed,    +2.3 func       0               +4.2    0         0      9,235 um2
                  whole sign-off,
                  same clone
15     ecac409    GDS, whole        +9.3 func       0               +3.3    0         0      9,321 um2
                  sign-off, clean
                  clone, route
                  resumed
15n    ecac409    GDS, narrowed,    +9.0 func       0               +8.1    0         0      9,218 um2
                  whole sign-off,
                  same clone
16n    66dcfb6    GDS, narrowed,    +9.0 func       0               +8.1    0         0      9,218 um2
                  whole sign-off,
                  another clone
17     ecf236c    GDS, whole        +9.9 func       0               +8.0    0         0      9,323 um2
                  sign-off, clean
                  clone, route
                  resumed
17n    ecf236c    GDS, narrowed,    +10.7 func      0               +8.2    0         0      9,218 um2
                  whole sign-off,
                  same clone
18     ecf236c    GDS, whole        +9.9 func       0               +8.0    0         0      9,323 um2
                  sign-off, second
                  clean clone
18n    ecf236c    GDS, narrowed,    +10.7 func      0               +8.2    0         0      9,218 um2
                  whole sign-off,
                  same clone
19     6345f22    GDS, whole        +14.9 func      0               +8.2    0         0      9,291 um2
                  sign-off, clean
                  clone, own
                  checks run again
19n    6345f22    GDS, narrowed,    +11.7 func      0               +8.7    0         0      9,209 um2
                  whole sign-off,
                  same clone
=====  =========  ================  ==============  ==============  ======  ========  =====  ==================

Runs 1 and 2 were made from the working tree before the flow was committed,
with the RTL of commit 6f667fa. Run 3 is the CI path of commit 8b672cc, run in
a fresh clone. Records: ``place_rounds.rst`` (runs 1 to 4) and
``synth_lanes.rst`` (the first synthesis), ``route_base.rst`` (run 5, the
first clock tree, routing and whole sign-off run) and ``release_base.rst``
(run 6, ``make signoff`` in a fresh clone) and ``closure_base.rst`` (run 7, the
closure of run 6's misses, and run 7n, the narrowed revision through global
routing, and runs 7e, 8 and 8n). Run 7 is the flow in the working checkout
with an empty build folder; its sign-off ran on a copy of the routed
database taken before the ECO stage, and run 7e is that database after the
ECO stage of the time. Run 8 is ``make signoff`` of commit 19243f2 in a fresh
clone with an empty build folder, on 12 threads, and its verdict the
sign-off of the same database at the commit named in ``closure_base.rst``.
Run 8n is the narrowed revision of commit 19243f2 in a clone of its own,
beside run 8, signed off at commit a91aa7f from the routed database that
its ECO stage had saved before extracting (``closure_base.rst``).
Run 8t is a trial of the SRAM clock move of commit bc49470 (then not yet
committed) through the tree stage on run 8n's placement database, on 4
threads; its global route was stopped by a restart of the machine. Runs 9
and 9n are one ``make signoff`` of commit bc49470 in a fresh clone with an
empty build folder, on 12 threads, both revisions side by side; their
figures are the sign-off's at that commit. An earlier ``make signoff`` of
commit eeb77c8 was stopped by the same restart before its detailed routes
ended and has no row (``closure_base.rst``).
Run 9e is run 9's route stage run again from its global-route database in a
copy of its build folder, with the ECO's setup repeater taking the loads
beyond it (the rule of commit ac95479, without that commit's wire threshold),
then the fill and final report; only the sign-off's parasitics, slack,
electrical and clocks checks ran on it.
Runs 10 and 10n are one ``make signoff`` of commit 1e049c0 in a fresh clone
with an empty build folder, on 12 threads, both revisions side by side; the
narrowed outline signed off and the base failed on one clock pin's slew
(``closure_base.rst``, "Runs 10 and 10n"). Run 10e is run 10's route stage
run again from its global-route database in a copy of its build folder at
commit 9c06aef, then the fill, final report and GDS, the whole sign-off run
of the base and the own clock reports; the hand-off views were not built
(``closure_base.rst``, "Run 10e, the clock net split"). Run 10f is run
10e's routed database with the ECO's second round of commit 7a44f8b run on
it in a session of its own, then the final report, GDS, the whole sign-off
run of the base, the own clock reports and the hand-off views
(``closure_base.rst``, "Run 10f, the ECO's second round").
Runs 11 and 11n are one ``make signoff`` of commit 5a75e24 in a fresh clone
with an empty build folder, on 12 threads, both revisions side by side; the
base signed off and the narrowed outline failed on setup
(``closure_base.rst``, "Runs 11 and 11n").
Runs 12 and 12n are one ``make signoff`` of commit 2813620 in a fresh clone
with an empty build folder, on 12 threads, beside run 11 and sharing its
route lock; the narrowed outline failed on setup and the base's detailed
route was killed for want of memory (``closure_base.rst``, "Runs 12 and
12n"). Run 12g is run 12n's routed database with the ECO's second round of
commit 6f72db5 run on it in a session of its own, then the final report,
GDS, views, the whole sign-off run and the own clock reports
(``closure_base.rst``, "Run 12g, the clock gate swap"). Run 12h is run 12n's
route stage again from its global-route database at commit 03eaadb, then
the final report, the own clock reports and the sign-off's slack, clocks
and electrical checks (``closure_base.rst``, "Run 12h, the route stage at
commit 03eaadb").
Runs 13 and 13n are one ``make signoff`` of commit 625b012 in a fresh clone
with an empty build folder, on 12 threads, with nothing else running; the
narrowed outline signed off and the base failed on setup at one endpoint
(``closure_base.rst``, "Runs 13 and 13n").
Run 13b is run 13's route stage again from its global-route database at
commit 6354f81, then the final report, the own clock reports, the GDS, the
abstract and pin order and the whole sign-off run of the base
(``closure_base.rst``, "Run 13b, the route stage at commit 6354f81").
Runs 14 and 14n are one ``make signoff`` of commit 28f8d00 in a fresh clone
with an empty build folder, on 12 threads, with nothing else running; both
revisions signed off, and their figures in ``signoff.csv`` are recorded from
them (``closure_base.rst``, "Runs 14 and 14n, release 1.0").
Runs 15 and 15n are one ``make signoff`` of commit ecac409 in a fresh clone,
on 7 threads a revision and 14 a route; the base's route was killed for
memory and resumed from its global-route database in the same clone. Run
16n is the narrowed revision of a ``make signoff`` of commit 66dcfb6, with
the same build inputs, in another clone; its design equals run 15n's
(``repeat.rst``). Both revisions of run 15 signed off, and their figures in
``signoff.csv`` are recorded from them.
Runs 17 and 17n are one ``make signoff`` of commit ecf236c in a fresh clone,
on 7 threads a revision and 14 a route; the base's route was killed for
memory beside a second clone's flow and the narrowed sign-off run, and
resumed from its global-route database in the same clone. Runs 18 and 18n
are a second ``make signoff`` of the same commit in another fresh clone,
which ran through. Both runs built the same databases, stage by stage, and
both revisions of both signed off; ``signoff.csv`` holds run 18's figures,
and release 1.1 rests on the two runs (``repeat.rst``, "Release 1.1").
Runs 19 and 19n are one ``make signoff`` of commit 6345f22, the RTL change
of release 1.2, in a fresh clone, on 7 threads a revision and 14 a route.
Both revisions signed off; the session ended during the base's own checks,
which were then run in the same clone on the same final database, with the
pin comparison. ``signoff.csv`` holds their figures, recorded at commit
3e7ecf3 (``release_1_2.rst``).
