=======================================
Closure of the base outline after run 6
=======================================

Run 6 (``release_base.rst``, commit 87d39b0) ended in SIGNOFF FAIL on setup
from ``result_ready`` and on slew at FF on two lane-combiner nets, and it
needed 8,210 hold buffers. We took each class to its cause on run 6's
databases and put every fix that we could justify into run 7, and the
fixes from run 7's misses into run 8, which passes (last section). Run 7 is the
flow from synthesis in the working checkout with an empty build folder, on 8
threads, with the base flow of commit 311dc41. Its routed database was signed
off before the ECO stage, in a copy (``signoff run`` and every own check).
Figures below name their run.

Setup from result_ready
=======================

Sign-off of run 6, func at SS::

  Startpoint: result_ready (input port clocked by core_clk)
  Endpoint: u_result_buffer/u_result_port/skid_count[2]$_DFF_P_
     0.5800    0.9401 v input external delay
     0.0237    0.9816 v wire10127/Y (BUFx12f_ASAP7_75t_SL)
     0.0653    1.0469 v place14193/Y (BUFx12f_ASAP7_75t_SL)
     0.0473    1.0941 v u_result_buffer/u_result_port/place14192/Y (BUFx12f_ASAP7_75t_SL)
                                        1.1436   data arrival time
                                       -0.0294   slack (VIOLATED)

The input delay counts from the mean register clock arrival (360 ps), and the
skid register's clock arrived at 270 ps, so about 174 ps were left for the
path from the pin, which took 203 ps. The cause was not the clock but the
place: the result port's 38 registers stood at x 167 to 192 um and y 19 to
50 um, in the east column, while ``result_ready`` enters at (86.6, 144.0).
The floorplan hook had put them, with 128 other flops, in a region under the
north pins, but a region without a group binds neither placer, and run 6's
global placement left 146 of the 166 flops outside it.

The hook now also makes a group with a fence 8 um deep under the north pins,
which holds the result port's registers and every flop wired straight to a
north pin (69 flops). Global placement then places the group's members inside
the fence, and keeps most other cells out of it. The wider region stays as it
was, and still binds nothing.

=====================================  ==============  ==============
figure                                 run 6           run 7
=====================================  ==============  ==============
result port registers from their pins  about 190 um    within 16 um
setup WNS, tree step before repair     -137.1 ps       -107.1 ps
setup WNS, tree step after repair      -44.1 ps (39)   -18.2 ps (33)
setup WNS, global route                -32.9 ps        -10.6 ps (12)
sign-off setup func SS                 -29.4 ps (45)   -16.6 ps (6)
=====================================  ==============  ==============

Slew at FF on the lane combiner
===============================

Sign-off of run 6 read 334.2 ps at FF (Liberty limit 320 ps) on 98 pins,
every one a load of ``u_lane_combiner/net13143`` or of the buffer
``place13066`` on it. The net has a BUFx24 driver and 121 pins in a box of
13 x 21 um. Its extracted tree (346 resistors, 92 fF) runs as one chain of 82
segments and 2.6 kOhm from the driver to the far loads, whose Elmore delay is
115 ps, so the far slew is set by the wire and not the driver. The flow's
estimate of that net was far lower, and no fanout limit made repair split it.
The flow SDC now sets a fanout limit of 32, and repair splits every larger
net. Global placement's repair found 371 nets over the limit in run 7.

==============================  ==============  ==============
figure                          run 6           run 7
==============================  ==============  ==============
worst slew at FF (sign-off)     334.2 ps        FF: none over; SS: 359.8 ps
pins over the limit             98              0 at FF, 6 at SS
==============================  ==============  ==============

Hold repair volume
==================

``scripts/hold_buffers.tcl`` counts the flow's hold buffers by the pins that
their chain ends on. Run 6 had 8,210 of them (10.8% of 76,042 cells): 7,228
on scan inputs, 838 on functional inputs and 144 on SRAM inputs.

To set the margin we timed run 6's final database at FF twice, with the
flow's placement estimate and with sign-off's extracted parasitics, and took
the difference of hold slack on every pin:

==============  =====  ======  =====  =====  =====  =====
pins            count  median  p95    p99    max    p1
==============  =====  ======  =====  =====  =====  =====
scan inputs     6,849  +0.1    +5.5   +12.4  +21.1  -17.9
data inputs     7,892  -0.4    +8.6   +13.2  +27.8  -23.6
SRAM inputs     1,400  +0.5    +11.9  +22.1  +27.5  -16.9
==============  =====  ======  =====  =====  =====  =====

A positive difference is an estimate more optimistic than the extraction (ps,
shift mode; func gave the same on these pins). ``HOLD_SLACK_MARGIN`` was 20 ps
on top of the SDC's 8 ps hold uncertainty and 5% derates, and is now 12 ps,
the 99th percentile on scan inputs. The SRAM inputs' tail is longer, and the
ECO stage takes what the margin leaves there. The scan chains are also
grouped by the clock gate that drives each flop within a band, so that a shift
crosses from one clock branch to another at most twice a gate.

=========================  ======  ======
hold buffers               run 6   run 7
=========================  ======  ======
tree step                  7,944   1,649
global route step          266     217
final: scan inputs         7,228   857
final: functional inputs   838     976
final: SRAM inputs         144     32
final: total               8,210   1,866 (and 1 on a scan enable)
=========================  ======  ======

ECO stage
=========

``make eco`` runs after the flow's final report and ahead of sign-off. Each
mode is timed in a session of its own on 6_final.odb and its SPEF, with the
mode's sign-off SDC, and writes a plan: a delay cell on each hold miss, the
flow's hold buffers taken off a setup miss where hold allows, and otherwise a
repeater halfway along the path's slowest wire. One session then applies the
plans with every other cell locked, destroys the wires of the touched nets,
routes incrementally, fills and writes 6_1_fill.odb, and the flow's final
report and GDS steps run again on it. With no edit planned the database is
kept.

On run 6's database the func plan read the result port at -29.7 ps
(sign-off -29.4 ps) and planned three repeaters, one on the ``result_ready``
wire. The apply session placed them, and its detailed route then started
over on every net: pin access took 19 minutes and the first pass 63 minutes
and 22 GB on 3 threads, ending with 177 markers. That probe was stopped there
to keep the memory for run 7, so it gave no routed result.

On run 7's routed database the shift plan found one hold miss, on the SI pin
of ``u_report_store/g_bank[1].data0[8]`` (-14.3 ps at FF in the plan's
session), and chose an HB3xp67 for it. The func plan found the same pin and
planned a second cell, and four setup misses from ``result_ready`` (worst
-15.1 ps) got repeaters. The plan now skips a pin that an earlier mode has
planned, and it puts a repeater on each net with a slew miss; run again on
run 7's database it planned the one delay cell, three slew repeaters and the
four setup repeaters.

Run 7's own ``make signoff`` then applied its plans (the two delay cells and
four repeaters) in the stage of that time, a session of its own on the final
database. Its detailed route started over on every net: pin access took 18
minutes, and the passes 69 minutes in all (23 GB, 26.5 GB at the peak, on 8
threads) to no marker, and the final report and GDS then ran again. We call
the result run 7e and judged it by the whole ``signoff run``:

=============================  ========================  ============================
figure                         run 7                     run 7e (ECO)
=============================  ========================  ============================
setup func SS                  -16.6 ps (6)              -18.2 ps (16), TNS -127.2 ps
hold, worst of both modes      -12.0 ps (SS)             +4.7 ps (FF)
slew at SS                     6 pins, 359.8 ps          6 pins, 359.8 ps
port_buffers                   no buffer on scan_in[6]   passed
=============================  ========================  ============================

The delay cells mended the hold miss, and the first of them counts as the
port's buffer. Each setup repeater had been put on the whole net, so it
delayed every other load of that net, and the setup misses grew from 6 to
16. The slew repeaters were not in that plan. Three changes came from this:

- A setup repeater now drives the missing path's load pin alone. A slew
  repeater still drives every load of its net.
- The ECO is now the detailed-route stage's ``POST_DETAIL_ROUTE_TCL``
  (``flow/eco.tcl``). It extracts the routed database with the final
  report's rules, plans each mode in an openroad session of its own, and
  applies the plans and routes again in the router's own session, so the
  fill, final report and GDS steps run once. On a small block of the
  platform (gcd) such a second pass took 65 s against 104 s for the first,
  so it is not incremental, but it saves the new session's pin access and the
  second final report. Run on run 7's routed database with its last routing
  pass stubbed out, the stage planned one delay cell, four setup repeaters
  and three slew repeaters in 372 s and applied them.
- The stitching now puts a buffer at each scan input pin, since the flow
  buffers its ports at the start of global placement, while the scan inputs
  still drive nothing.

Clock gate lead
===============

The clock gates' clock pins sit 150 to 200 ps ahead of the registers behind
them, so each enable path loses that much. In run 6 at SS in func the worst
enable setup slack of the 17 gates was +18.9 ps (the unpacker's gate), then
+20.5 ps and +28.8 ps (two of the synthesizer's), and every other gate had
+44 ps or more. In run 7 the tightest were +21.2 ps (the synthesizer's
multiply gate) and +31.6 ps (the overlap kernel's issue gate), and the rest
+43.9 ps or more. The lead limits nothing that fails, so nothing was
changed. It is the first place to look if the synthesizer's control logic
grows.

Own rows
========

The specification now states what the design holds. The SRAM clock lead is
held only to be positive (no macro clocked after the mean of its input
registers), because hold at each macro input pin is held directly and hold
buffers make up a short lead. Run 6 gave 1.7 to 73.1 ps at FF. The north band's
density is held at 66% or less, clear of the 80% of the first estimate; run 6
placed it at 48.5%.

Run 7 through the flow
======================

=======================  ============  ============  =========  ================
step                     WNS (ps)      TNS (ps)      failing    hold
=======================  ============  ============  =========  ================
placement, func SDC      -75.2         -8,543        \-         \-
tree, before repair      -107.1        -29,057       722        \-
tree, after repair       -18.2         -210          33         1,649 buffers
global route, repaired   -10.6         -40           12         217 buffers
flow's final report      -15.6         -24           \-         \-
=======================  ============  ============  =========  ================

Placement is with ideal clocks (``scripts/placed_timing.tcl``), the other
rows with the flow SDC as the flow read them. Global routing had no overflow,
with 22.3% of the resources used. Detailed routing ended with no marker after
its iterations in 105 minutes on 8 threads. At placement the result port's
select gates stood about 22 um east of its registers, and the buffer tree
that repair built for ``result_ready`` ran through the result buffer's loads
at x = 160 um before it reached them.

Sign-off of run 7 before the ECO
================================

``closure_base.png`` is the routed layout of run 7 as the flow draws it.

The routed database was copied before the ECO stage and judged there by the
whole ``signoff run`` and by every own check. SIGNOFF FAIL. Every check
passed but these:

- slack: setup -16.6 ps at SS in func on 6 endpoints (TNS -29.5 ps), all from
  ``result_ready`` into the result port; +42.8 ps at TT and +79.1 ps at FF.
  Hold -12.0 ps at SS, -6.5 ps at TT and -4.2 ps at FF in both modes on one
  path, from the port ``scan_in[6]`` to the SI pin of
  ``u_report_store/g_bank[1].data0[8]``. Every other hold endpoint met.
- electrical: slew 359.8 ps at SS against 320 ps on six pins, every one a load
  of report-store nets that flops drive across about 135 um (for example
  ``u_report_store/_00978_`` from ``head_data[57]`` at x = 4 um to loads up to
  x = 137 um). The lane-combiner nets of run 6 are gone, and no pin is over the
  limit at FF. Also ``scan_in[6]`` meets its flop with no buffer between
  (``port_buffers``).
- record: the hold slack and wire length differ from ``runs/signoff.csv``,
  which still holds run 6.

=========================  ============  ============
figure                     run 6         run 7
=========================  ============  ============
placed cells               76,042        75,316
cell area                  9,534 um2     9,525 um2
wire length                418,618 um    462,134 um
port skew, core_clk, SS    40.6 ps       20.3 ps
clock-pin slew (TT)        50.0 ps       49.1 ps
IR drop VSS / VDD          2.18 / 1.98%  2.04 / 2.58%
power                      143.8 mW      144.6 mW
SLVT share                 20.30%        20.93%
SRAM advance at FF         1.7 to 73.1   8.6 to 37.8 ps
SRAM input hold at FF      +10.5 ps      +4.8 ps
=========================  ============  ============

The own checks (clock report in both modes at SS, FF and TT, cell mix, scan
shift through all eight chains, reset run on RTL and netlist, the AHB
power-up runs and the view checks) passed on this database, and each -bad
case failed as required. The 20% slew margin and the ECO stage's slew
repeaters answer the slew misses, and the ECO's delay cell the hold miss;
neither was in run 7's flow.

Run 7n, the narrowed revision
=============================

Run 7n takes run 7's synthesis results (``make ... VARIANT=narrow`` copies
them with their times, so both revisions route one netlist) and the same flow
through global routing, on 4 threads. Before that copy, the flow's
``SYNTH_NETLIST_FILES`` path rewrote the clock period file at every stage
call and so reran the floorplan and placement each time.

- Floorplan: die 212.220 x 144.180 um, utilization 53.3% by the
  specification's definition (the outline script's cell and tap area over the
  core area that the macros leave free). The floorplan check passed, with the
  north, south and west pins at the base's coordinates and the east pins
  moved with the edge; the band's density is 58.0% (50.4% in the base).
- After the tree: setup -133.6 ps (38 endpoints) after repair, 1,454 hold
  buffers.
- Global route: no overflow, setup -97.6 ps after repair on 38 endpoints,
  all into the result port from ``result_ready``, and 143 more hold buffers
  (1,597 in all: 762 scan, 825 functional, 10 SRAM).

The result port's registers clock about 48 ps before the register mean, and
the path from the pin spends about 290 ps, most of it in the repair's buffer
tree, which reaches the result buffer's loads in the east column before the
port's own select gates. Fencing the port's select gates with its registers
was begun in a trial from run 7's floorplan and stopped at global placement
to leave the machine to run 7, so it has no result. The narrowed revision has
not been detail-routed, and none of its sign-off has run.

Run 8
=====

Run 8 is ``make signoff`` of commit 19243f2 in a fresh clone with an empty
build folder, on 12 threads. Against run 7 it has the whole result port in
the north fence, a buffer at each scan input, the 20% slew margin, and the
ECO inside the detailed-route stage with setup repeaters on one load pin.

=======================  ==================  ==================
step                     run 7               run 8
=======================  ==================  ==================
placement, flow SDC      -75.2 ps (result    -91.9 ps (lanes and
                         port, 28 under      report store; no
                         -50 ps)             result port path)
tree, before repair      -107.1 ps (722)     -132.0 ps (671)
tree, after repair       -18.2 ps (33)       -9.7 ps (2)
global route, repaired   -10.6 ps (12)       -7.1 ps (1), no overflow
routed, ECO plan (func)  \-                  -15.6 ps (12)
flow's final report      -15.6 ps            +1.6 ps
sign-off setup func SS   -16.6 ps (6)        +1.6 ps
sign-off hold            -12.0 ps            +1.9 ps (FF)
sign-off slew at SS      6 pins, 359.8 ps    none over, 313.1 ps
=======================  ==================  ==================

The ECO stage planned in 217 s: twelve setup misses in func (worst
-15.6 ps, from the plan's own extraction), which ran through two load pins,
so two repeaters (a lane's ``term_ri`` wire of 76.6 ps and a query front-end
net into the report store and beam table); no hold miss and no slew miss.
The router's second pass took 1,776 s, and the whole route stage 86 minutes
at a peak of 27.4 GB. The second pass started over on every net, as the
probe on gcd had shown.

The sign-off of run 8 passed every item, and failed only because the
pending rows of the base named nothing that still failed. With those rows
removed, and with ``runs/signoff.csv`` and the hand-off contract
(``views/base``) from run 8, ``make signoff-revision VARIANT=base`` ran at
commit fde2380 in the same clone. The flow's stages were up to date, since
no file that builds them had changed, and the views, the whole
``signoff run`` and every own check ran again on run 8's final database::

  SIGNOFF PASS csi_engine-base: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check is not applicable in a clone outside the project's folder,
which has no locked limits beside it; in the working checkout it passes.
Every own check passed, and each ``-bad`` case failed as it must: clock
report in both modes at SS, FF and TT (clock-pin slew 51.8 ps worst at SS,
SRAM clock advance 10.8 to 82.9 ps and SRAM input hold +9.4 ps at FF), cell
mix (SLVT 21.74%, utilization 46.19% at the floorplan and 49.06% routed),
scan shift through all eight chains, the four-state reset run on RTL and
netlist, the AHB power-up runs, and the view checks.

=========================  ==============  ==============
figure                     run 7           run 8
=========================  ==============  ==============
cell area                  9,525 um2       9,316 um2
wire length                462,134 um      478,435 um
port skew, core_clk, SS    20.3 ps         27.5 ps
clock-pin slew (TT)        49.1 ps         43.4 ps
IR drop VSS / VDD          2.04 / 2.58%    2.35 / 1.75%
power                      144.6 mW        144.4 mW
setup at TT / FF           +42.8 / +79.1   +101.9 / +139.6
=========================  ==============  ==============

=========================  ======  ======  ======
hold buffers               run 6   run 7   run 8
=========================  ======  ======  ======
after the tree             7,944   1,649   1,602
final: scan inputs         7,228   857     778
final: functional inputs   838     976     991
final: SRAM inputs         144     32      38
final: total               8,210   1,866   1,808
=========================  ======  ======  ======

Run 8's counts are ``scripts/hold_buffers.tcl`` on its databases (the
repair's own log lines give 282 and 154, which count its insertions, not
the cells). One more buffer sits on a scan enable in runs 7 and 8.

The setup and hold slacks at sign-off are thin (+1.6 ps and +1.9 ps), and
so is the worst slew at SS (313.1 ps against 320 ps). The ECO margin of 5 ps
in the plan's own timing left +1.6 ps at sign-off.

The clock gates' enable paths in run 8, func at SS with the final SPEF: the
tightest is +25.7 ps (the synthesizer's control gate, clocked at 215.5 ps
against the register mean of 327 ps), then +30.0 ps (the unpacker's),
+35.1 ps and +36.7 ps (two more of the synthesizer's), and every other gate
+54.6 ps or more. The lead limits nothing, so nothing was changed.

Run 8n
======

Run 8n is the narrowed outline of commit 19243f2 in a clone of its own,
started beside run 8 at a lower priority, with its detailed route held until
run 8's had ended. Its base synthesis gave a ``1_synth.odb`` byte for byte
equal to run 8's, and ``1_2_yosys.v`` equal but for the source paths of the
clone; the narrowed variant copies both from the base.

=======================  ==================  ==================
step                     run 7n              run 8n
=======================  ==================  ==================
tree, before repair      \-                  -161.9 ps (625)
tree, after repair       -133.6 ps (38)      +0.02 ps (0)
global route, before     \-                  -44.4 ps (526)
global route, repaired   -97.6 ps (38)       +0.03 ps (0), no overflow
hold buffers (GRT)       1,597               1,838
=======================  ==================  ==================

With the whole result port fenced under the north pins, no ``result_ready``
path is among the misses. Detailed routing took 80 minutes on 12 threads
(beside run 8's sign-off) to no marker, and the ECO stage's plans found
nothing to mend in either mode (252 s), so the routed database was kept.
The flow's final report read +3.45 ps of setup and no negative slack.

The first sign-off of run 8n then failed on routing (16,037 M2 min-area
markers and thousands of corner-spacing markers, with the note that no wire
had a patch), on drc (20,832 V1 enclosure markers and more, in rules that
stock blocks do not break) and on lvs (six router shapes missing from the
GDS). Slack, electrical and every other check passed. The cause was the ECO
stage: it ran ``extract_parasitics`` in the router's session, which drops the
router's patch wires from the database, and with no edit to route again the
stage kept that database. Run 8 was not touched, because its edits made the
router run again and draw its patches anew. Commit 00a4eca moves the
extraction into a session of its own on the saved routed database. For run
8n the routed database that the stage had saved before extracting
(``eco/5_2_route_before_eco.odb``) was put back as ``5_2_route.odb``, which is
the database that the mended stage keeps after an empty plan, and the fill,
final report, GDS, views, sign-off and own checks ran again from it.

At commit a91aa7f, in the same clone::

  SIGNOFF PASS csi_engine-narrow: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Setup +3.5 ps at SS (+95.2 ps at TT, +143.2 ps at FF), hold +5.7 ps at FF,
slew 282.7 ps worst at SS, IR drop 2.10% on VSS and 1.97% on VDD at
144.4 mW, utilization 53.31% at the floorplan and 56.09% routed, SLVT
22.02%, 1,838 hold buffers (837 scan, 924 functional, 77 SRAM). The record
check is not applicable, because this run wrote the narrowed revision's
first figures to ``runs/signoff.csv``. The pin comparison of the two routed
databases passed (``runs/pin_compare.txt``), as did every own check but one:
the SRAM clock advance, which holds each macro's clock at or before the mean
of its input registers, fails on ``u_report_store/g_bank[5].u_copy1``
(clocked 5.8 ps after at SS, 4.1 ps at TT and 3.0 ps at FF). Hold at that
macro's inputs is met. That miss is open.

The narrowed outline's SRAM clock lead
======================================

The macros' clock pins are taken off the tree before it is built and each
is hung, through a buffer of its own, on the nearest tree buffer of the
heights that the hookup allows (``flow/macro_clock.tcl``). In run 8n the
nearest tap of ``u_report_store/g_bank[5].u_copy1`` was ``clkbuf_2_2_0``,
46.1 um away. The flow's slew splits (``flow/clock_slew.tcl``) then put a
chain of four repair buffers above that tap, and so made its branch late.
The macro's lead over the mean of its input registers, estimated on run 8n's
databases as the own clock report measures it:

==================================  ==========
point                               lead
==================================  ==========
tree stage, right after the hookup  +52.4 ps
tree stage, end (placement est.)    -6.1 ps
global route (placement est.)       -6.5 ps
sign-off, SS (extracted)            -5.8 ps
==================================  ==========

The lead had been judged only right after the hookup, before the splits.
Over the 40 macros of runs 8 and 8n, the estimate at the end of the tree
stage stood within 7 ps of the sign-off figure, and at most 6.9 ps above it
where the lead was under 100 ps.

A fresh clone of commit eeb77c8 (``make signoff``, 12 threads) was stopped
by a restart of the machine before detailed routing, so it has no verdict.
It showed that runs do not repeat across clones: its synthesis netlist
differed from run 8's only in the source paths, and its floorplan database
was equal byte for byte, but the database after macro placement differed
(with equal logs) and the placements after it too. Its narrowed global-route
database put the same macro's lead at -23.7 ps. The miss is therefore not
an accident of one run.

Fix (commit bc49470): ``flow/macro_clock_lead.tcl`` runs in the tree stage
after the splits and the clock net repair. It estimates each macro's lead,
and moves a macro under ``MACRO_CLOCK_MIN_LEAD`` (10 ps, a little above the
6.9 ps that the estimate has stood above sign-off) to the next nearest tap of
the hookup's heights, up to ``MACRO_CLOCK_TRIES`` (4) taps. After a move the
splits and the clock net repair run again and the leads are reported once
more. A trial from run 8n's placement database, on 4 threads, through the
tree stage:

=========================  =====================  =====================
macro                      nearest tap            after the move
=========================  =====================  =====================
``g_bank[2].u_copy1``      +7.4 ps                +60.9 ps
                                                  (``clkbuf_1_0_0``)
``g_bank[5].u_copy1``      -4.7 ps                +24.4 ps
                           (``clkbuf_2_2_0``)     (``clkbuf_1_1_0``,
                           then +4.0 ps from      third tap tried)
                           ``clkbuf_2_0_0``
=========================  =====================  =====================

Every lead after the moves lay between 19.7 and 107.3 ps, and the tree
stage's repaired setup was +0.07 ps (run 8n: +0.02 ps). The trial's global
route was stopped by the same restart, so it has no figure. On run 8's
placement database every base lead was 11.7 ps or more at the same point,
so no base macro would move; that was read at 4 threads, not at the flow's
12.

Runs 9 and 9n
=============

Runs 9 and 9n are one ``make signoff`` of commit bc49470 in a fresh clone
with an empty build folder, on 12 threads, both revisions side by side. It
started at 10:31 and ended at 13:19. The narrowed revision's tree
stage ended first, so its route stage took the route lock and the base's
global route waited for it.

The SRAM clock move at the end of the tree stage (the tree stage's log,
placement estimate):

=================  ===============================  ====================
revision           macro                            lead before, after
=================  ===============================  ====================
narrowed (9n)      ``g_bank[2].u_copy1``            +8.1 -> +53.0 ps
narrowed (9n)      ``g_bank[6].u_copy1``            +7.9 -> +49.0 ps
base (9)           ``g_bank[5].u_copy0``            -26.0 -> +20.3 ps
base (9)           ``g_bank[5].u_copy1``            -24.0 -> +15.3 ps
base (9)           ``u_result_buffer/u_bank0``      -52.7 -> +84.5 ps
=================  ===============================  ====================

After the moves every lead stood at 17.1 ps or more in the narrowed revision
and 12.8 ps or more in the base. In run 8 no base macro was under 11.7 ps at
that point; in run 9 three were far under zero, so the nearest-tap hookup
alone would have failed the base too. The own SRAM clock advance check
passed on both final databases: 22.8 to 111.3 ps at SS and 13.8 to 65.1 ps
at FF in run 9n, 21.0 to 160.3 ps at SS and 13.2 to 94.7 ps at FF in run 9.

Run 9n, the narrowed revision, signed off::

  SIGNOFF PASS csi_engine-narrow: 29 passed; not applicable: lock, frozen, antenna, levels, faults

and every own check passed, each ``-bad`` case failing as it must (clock
report in both modes at SS, FF and TT, cell mix, scan shift through all
eight chains, the reset run on RTL and netlist, the AHB power-up runs and
the view checks). Run 9, the base, did not::

  SIGNOFF FAIL csi_engine-base (not signed off): 26 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, levels, faults

Its own checks passed. The record check failed only because run 9's setup
slack differs from run 8's, which ``runs/signoff.csv`` holds.

=========================  ==================  ==================
figure                     run 9 (base)        run 9n (narrowed)
=========================  ==================  ==================
setup func SS              -34.7 ps (28)       +2.2 ps
setup TT / FF              +107.5 / +150.5     +99.7 / +141.2
hold (worst, FF)           +2.4 ps             +5.4 ps
port skew core_clk SS      52.4 ps (limit      34.2 ps
                           44.4 ps)
slew, worst at SS          301.8 ps            276.2 ps
IR drop VSS / VDD          2.32 / 2.28%        2.10 / 2.21%
power                      144.7 mW            144.3 mW
placed cells               73,142              71,485
cell area                  9,365 um2           9,218 um2
wire length                480,456 um          457,328 um
utilization, floorplan     46.19%              53.31%
utilization, routed        49.31%              56.03%
SLVT share                 21.67%              21.91%
hold buffers after tree    2,085               1,628
hold buffers, final        2,348 (1,071 scan,  1,758 (886 scan,
                           1,237 functional,   852 functional,
                           39 SRAM, 1 scan     20 SRAM)
                           enable)
=========================  ==================  ==================

The narrowed revision's ECO stage planned one delay cell (hold in shift,
-1.2 ps) and routed it in 882 s. The pin comparison of the two routed
databases ran after both revisions (``runs/pin_compare.txt``).

Run 9's setup miss
------------------

The ECO stage's plan on run 9's routed database found twelve setup misses
in func, worst -13.7 ps on ``g_lane[0].u_lane/term_ri[19]``, and planned
three setup repeaters and one delay cell. Sign-off after the ECO read
-34.7 ps on the same endpoint. The path starts at
``g_lane[0].u_lane/conjugate_re[8]`` at x 49 um, whose buffer
``place15324`` (x 52 um) drives one net to five loads at x 189 to 191 um,
140 um away. The plan hung two repeaters on that net, at x 122 um, each
driving one load pin, because the rule takes only the missing path's load
pin (run 7's ECO had made other paths worse with repeaters that took every
load). The three other loads stayed on the long net, so the wire was not
shortened, two BUFx12f inputs were added to it, and the stage from
``place15324`` through the repeater took 102.8 ps against the 69.3 ps wire
that the repeater was to halve. In run 8 the same rule gained 17 ps on a
lane's ``term_ri`` wire, where the missing load was the far one alone. The
plan does not time a repeater before it is kept. The rule has since been
changed so that the repeater takes every load that lies beyond it (run 9e,
below).

The lane's ``conjugate_*`` registers stand at the west end of the lane's
logic, 140 um from the terms that they feed, so those paths carry a long
wire in every run; the placement puts them there.

Run 9's port skew
-----------------

The result port's 38 registers were clocked at up to 402.7 ps against the
port registers' mean of 350.4 ps at SS (52.4 ps against 44.4 ps; 40.9 ps at
TT and 34.8 ps at FF pass). Their leaf buffer ``clkbuf_leaf_55`` hangs below
``delaybuf_23`` through eight buffers that the tree's slew splits
(``flow/clock_slew.tcl``) added in series, placed after the tree stage as::

  delaybuf_23 (108, 88) -> clock_repair_117 (137, 72) -> _116 (140, 55)
  -> _120 (137, 72) -> _110 (110, 88) -> _115 (81, 93) -> _87 (52, 99)
  -> _89 (74, 103) -> _44 (100, 119) -> clkbuf_leaf_55 (92, 134)

about 260 um of wire for 62 um from end to end. Each split moves the split
buffer to the centroid of its first half and hangs a clone for the second
half on the net above, which lengthens that net, and a net with one or two
loads gets a buffer halfway to each far load; over eight passes this walked
the branch back and forth. The tree builder had balanced the branch before
the splits, and nothing balances it after them.

The same structure set the tree stage's hold repair back: on run 9's tree
database at FF, ``u_result_buffer/fifo_count[7]/SI`` read -85.9 ps before
repair (launch clock 213 ps, capture clock 370 ps behind six split buffers),
and repair left -36.1 ps there (RSZ-0064). Global routing's repair mended it
with 269 more hold buffers (worst +12.0 ps in the flow's estimate), and run
9 ended with 2,348 hold buffers against run 8's 1,808.

The clock gates' lead
---------------------

At run 9's global route the flow's repair stopped at -21.9 ps on two
endpoints, the worst the unpacker's clock gate enable from the input
``report_valid`` (-22.7 ps in the global-route estimate of func: the gate
clocked at 160.9 ps against the register mean of 421.7 ps from which the
input delay counts; its branch below the gate holds four split buffers).
After routing that path was no longer among the misses. So the gates'
lead, which limited nothing in run 8, did limit run 9 at global route.
Upsizing the last two gates of the path or a repeater on its 45 um wire
gained at most 3 ps in a trial on the global-route database (placement
estimate), so the cause is the gate's early clock, not the logic.

What the runs show
------------------

Runs 8 and 9 ran the same netlist, and their flows differ in the SRAM clock
move (which would have moved no base macro in run 8's placement), in the ECO
stage's extraction, which now runs in a session of its own, and in the ECO
plan's rule for sharing a repeater; none of these acts before the tree
stage. The clone of commit eeb77c8 (above) showed that placements differ
between clones from the database after macro placement on; run 8's
databases were not kept, so run 9's were not compared with them. With the
same netlist the base then passes with +1.6 ps (run 8) or fails with
-34.7 ps (run 9). The flow closes setup and hold with a
few ps of margin at sign-off, and its clock tree varies by tens of ps
between runs. Still open, for the next run: the slew splits rebuilt so that
they do not walk a branch and so that the branches they lengthen are
balanced again, and a setup margin in the flow's repair that covers the
shift from global route to sign-off (run 8: -7.1 to +1.6 ps after the ECO;
run 9: -21.9 ps at global route, -13.7 ps routed before the ECO). Neither
has been written or run. The setup repeater's loads were changed and tried
on run 9's database (run 9e, below).

Run 9e, the setup repeater's loads
----------------------------------

The setup repeater now takes every load of its net that lies nearer to it
than to the driver (the missing path's load among them), and a later miss
through another load of the same net shares it (``flow/eco.tcl``,
``flow/eco_plan.tcl``). Run 9e is run 9's route stage again, from run 9's
global-route database in a copy of its build folder, with that rule, on 12
threads, followed by the fill and final report; only the sign-off's
parasitics, slack, electrical and clocks checks ran on it.

The plan read the same misses with the same slacks as in run 9, so the
router's first pass gave the same timing, and it planned the same edits but
for the sharing: two setup repeaters and one delay cell.
The lane's repeater took all five loads of the 140 um net, the report
store's three of five.

==================================  ============  ============  ============
endpoint (setup, func, SS)          before ECO    run 9         run 9e
==================================  ============  ============  ============
``g_lane[0]`` ``term_ri[19]``       -13.7 ps      -34.7 ps      +4.6 ps
``g_bank[6].address0[5]``           -9.1 ps       -13.2 ps      -16.0 ps
worst, endpoints missing            -13.7 (12)    -34.7 (28)    -16.0 (14)
==================================  ============  ============  ============

"Before ECO" is the plan's timing of the routed database. The lane's path
gained 18 ps from a repeater on its 69.3 ps wire, as run 8's had gained
17 ps on a 76.6 ps wire. The report store's repeater, on a 30.0 ps wire,
cost 4 ps in run 9 (one load) and 7 ps in run 9e (three loads): its own
delay is more than the half wire saves. The plan now asks for a wire of at
least ``ECO_REPEATER_MIN_WIRE`` (50 ps) before it plans a setup repeater;
that figure lies between the wires that gained and the one that lost. The
plan of mode func alone, run again with it on run 9's routed database (8
threads), kept the lane's repeater and found no edit for the report store's
seven misses; no route or sign-off has run with it. Without the repeater the report store's paths stay at
about -9 ps, for which the ECO has no edit, and the port skew (52.4 ps) is
untouched, so the base would still fail on run 9's placement.

Runs 10 and 10n
---------------

Two changes came after run 9e. Commit 3e0e0e4 added a rebalancing of the
port registers' clock leaves to the tree stage and threshold swaps to the
ECO plan; commit 1e049c0 emptied the pending list, so that the base's run
gives its own verdict. Runs 10 and 10n are one ``make signoff`` of commit
1e049c0 in a fresh clone with an empty build folder, on 12 threads, both
revisions side by side (16:37 to 19:24, 2 h 47 min).

The port registers' clock leaves (``flow/port_clock_balance.tcl``). After
the slew splits, the clock net repair and the SRAM clock moves, the tree
stage measures each port register's clock latency at the slow corner
against its clock's mean (the latencies that the port budgets read). While
the registers of a leaf buffer stand more than ``PORT_CLOCK_SHARE`` (3%) of
the period from the mean, the leaf or one of the two buffers above it is
joined to another tree net of its own clock domain within 40 um; up to four
nets are tried for each buffer, each with a new placement estimate, and the
move kept is the one that most lowers the sum of what the port registers
stand beyond 3%, raises none above the worst and leaves every load of the
new net under the clock slew target. ``flow/clock_arrival.tcl`` reports the
port registers' spread at the end of the tree stage. Tried on run 9's tree
database in a session of one corner (slow), on one thread in 9 minutes, it
moved the split buffers ``clock_repair_89`` and ``clock_repair_53`` above
the result port's leaves to ``clock_repair_115_net`` and the leaf
``clkbuf_4_5__f`` of ``u_eigen_synthesizer/control_clk`` to a neighbouring
leaf net, and the estimate of the port registers' spread went from
-33.2..+44.8 ps to -24.5..+18.7 ps (sign-off had read 52.4 ps on that
database after routing). In run 10 the tree came out different, since the
placements differ between clones: no leaf stood beyond 3% in either
revision and the script moved nothing. The estimate at the end of the tree
stage read -10.7 to +16.2 ps (base) and -7.3 to +16.5 ps (narrowed), and
sign-off 24.6 ps and 22.4 ps at SS. Run 10's port skew therefore does not
show the script at work; only the trial on run 9's database does.

Threshold swaps (``flow/eco_plan.tcl``, ``flow/eco.tcl``). The LVT, RVT and
SLVT flavours of a cell share every pin and obstruction shape and differ
only in their implant layers, so a swap on the routed database needs no
routing. A setup miss that no hold buffer removal mends now takes the SLVT
twins of the combinational cells on its path, slowest stage first, where
the swap gains setup at the endpoint and leaves every hold path through the
cell at 5 ps or more in the plan's own timing; only then does a repeater
follow. The plan of mode func on run 9e's routed database (the database
before its ECO, 4 threads) planned eight swaps:

======================================  =========  =========================
endpoint (setup, func, SS)              before     after the planned swaps
======================================  =========  =========================
``g_bank[6].address0[5]``               -9.05 ps   +7.39 ps (two cells)
``g_bank[7].address0[2]``               -4.34 ps   +9.97 ps (two cells)
``g_lane[0]`` ``term_ri[16]``           -4.67 ps   +13.95 ps (one cell)
``g_lane[0]`` ``term_rr[22]``           -1.52 ps   +6.21 ps (two cells)
``g_lane[0]`` ``term_ri[19]``           -13.67 ps  no swap gained; repeater
======================================  =========  =========================

The other report store misses were mended by the same swaps. In run 10 the
routed databases had no setup miss, so neither ECO swapped a cell.

Run 10's verdicts. The narrowed revision signed off::

  SIGNOFF PASS csi_engine-narrow: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every own check passed on its final database, each ``-bad`` case failing as
it must (clock report in both modes at SS, FF and TT, cell mix, scan shift
through all eight chains, the reset run, the AHB power-up runs and the view
checks), and the pin comparison of the two routed databases passed and
failed on its damaged copy (``runs/pin_compare.txt``). The base did not::

  SIGNOFF FAIL csi_engine-base (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, levels, faults

Its setup, hold, port skew, electrical and record checks passed; the one
miss is clock-pin slew, 60.1 ps against 60 ps at TT (1 of 6,864 pins,
``g_lane[1].u_lane/conjugate_re[9]``). The own clock report, which holds
every corner to the SDC's clock-path limit, read 65.6 ps at SS on 13 pins
of the same net and failed; the base's other own checks passed.

=========================  ==================  ==================
figure                     run 10 (base)       run 10n (narrowed)
=========================  ==================  ==================
setup func SS              +1.3 ps             +4.6 ps
setup TT / FF              +87.1 / +127.2      +97.2 / +138.9
hold (worst, FF)           +1.9 ps             +3.0 ps
port skew core_clk SS      24.6 ps             22.4 ps
clock-pin slew, TT         **60.1 ps** (60)    45.2 ps
clock-pin slew, SS (own)   **65.6 ps** (60)    58.4 ps
slew, worst at SS          282.7 ps            307.4 ps
IR drop, worst rail        2.36%               2.10%
power                      144.4 mW            144.3 mW
placed cells               72,614              71,209
cell area                  9,321 um2           9,196 um2
wire length                479,467 um          456,993 um
SLVT share                 21.59%              21.86%
utilization, routed        49.09%              55.91%
hold buffers, final        1,828 (800 scan,    1,474 (732 scan,
                           995 functional,     730 functional,
                           32 SRAM, 1 scan     12 SRAM)
                           enable)
SRAM clock advance, min    12.4 ps SS,         15.4 ps SS,
                           9.6 ps FF           9.7 ps FF
=========================  ==================  ==================

The tree stage's hold repair converged in both revisions this time (base:
1,645 hold buffers, from -46.6 ps; run 9 had stopped at -36.1 ps), and
global routing's repair left setup at +0.002 ps (base) and +0.12 ps
(narrowed) in its estimate, against -21.9 ps in run 9.

Run 10's clock-pin slew
-----------------------

The leaf net ``clknet_leaf_0`` of lane 1's ``pipe_clk`` drives 24 flops from
x 72 to 131 um (65 um across) from a BUFx12f at x 96 um, whose output reads
36.7 ps at SS with sign-off's parasitics; the 11 flops west of the driver
read 37 to 43 ps and the 13 east of x 116 um 62.3 to 65.6 ps. The tree
stage's slew splits passed the net under 50 ps in the placement estimate.
On the routed database with sign-off's SS parasitics, a larger or faster
leaf buffer gained too little: SLVT 62.7 ps, BUFx16f 62.0 ps, BUFx24 SLVT
58.5 ps. The ECO stage now splits such a net (commit 9c06aef): a clock net
whose routed slew at any load pin exceeds the clock-path limit less
``ECO_CLOCK_SLEW_MARGIN`` (4 ps) gets a clone of its driving buffer, on the
same input net, for the half of its loads whose centre lies further from
the driver, placed at that centre, and its nets are routed again with the
other edits. The plan of mode func on run 10's routed database found this
net alone and planned its split.

Run 10e, the clock net split
----------------------------

Run 10e is run 10's route stage again, from run 10's global-route database
in a copy of its build folder, at commit 9c06aef, on 12 threads (18:54 to
19:50), then the fill, final report and GDS, the whole ``signoff run`` of
the base and the own clock reports in both modes at SS, FF and TT; the
hand-off views were not built and no other own check ran. The router's
first pass gave the same timing as run 10's: the ECO planned the same slew
repeater, and the clock split, which took 12 of the 24 flops to
``eco_clock_buffer_1`` at (121.7, 126.1) um. Its second routing pass took
1,108 s.

::

  SIGNOFF FAIL csi_engine-base (not signed off): 27 passed; failed: slack, rebuilt; not applicable: lock, frozen, antenna, levels, faults

The clock-pin slew closed: 43.6 ps worst at TT in sign-off, and every own
clock report passed (core_clk worst 48.6 ps at SS, against 65.6 ps in run
10). The split moved the far flops' clock, though: the path from
``u_overlap_kernel/lane_coef_a[29]`` to ``g_lane[1].u_lane/overlap_ir[12]``,
whose capture clock now comes through the clone (12 loads, 1.1985 ns at the
flop), had +24.1 ps at SS in run 10 and missed by 0.7 ps in run 10e (one
endpoint; hold +1.9 ps and port skew 24.6 ps as in run 10).
The ECO plan does not time a clock split before keeping it, and has no
second round to mend what the split moves. ``rebuilt`` failed only because
the trial built no hand-off views (``no file build/views/base/csi_engine.lef``).
So the base is not signed off at commit 9c06aef either.

Run 10f, the ECO's second round
-------------------------------

The ECO stage now ends with a second round (commit 7a44f8b): after the
first round's routing pass, the routed result is extracted and planned
again in both modes, and the round makes only threshold swaps, which need
no routing; its other misses are reported and left for sign-off. Run 10f
is run 10e's routed database (after its first round) with that second
round run on it in an openroad session of its own, from the procedures of
``flow/eco.tcl`` (the stage runs them in the router's session), then the
final report and GDS of the flow, the whole ``signoff run`` of the base,
the own clock reports in both modes at SS, FF and TT, and the hand-off
views after the sign-off run. The round read the same miss as sign-off had
(``g_lane[1].u_lane/overlap_ir[12]``, -0.67 ps) and nothing else, and
swapped two cells of its path to SLVT (``_10892_`` XNOR2x2 and ``_10978_``
AO21x1), for +2.21 ps in its own timing, short of its 5 ps aim; it took
143 s.

::

  SIGNOFF FAIL csi_engine-base (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

Setup +1.3 ps at SS (lane 0's ``term_ii`` path of run 10; the swapped path
+2.2 ps), hold +1.9 ps at FF, port skew 24.6 ps, clock-pin slew 43.6 ps at
TT, and every own clock report passed (worst clock pin 48.6 ps at SS). The
``rebuilt`` check failed only because the views had not been built when
the sign-off ran; once they were built from the same database
(``make views``), ``signoff run --only rebuilt`` passed (2 of 2 items) and
the view checks passed (``make views-check``). No other own check (scan
shift, reset run, AHB power-up, cell mix) ran on this database.

Run 10f is a trial assembled by hand from run 10's global-route database
through two flow commits; it is not a ``make signoff``, and the base is
signed off only by one from a clean checkout. The flow of the present
commit would build the same database from run 10's global route in one
route stage, if the router's first pass repeats as it did in run 10e.
