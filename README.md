# csi_engine

csi_engine is the Type II CSI reconstructor and MU-MIMO pairing correlator of
one carrier of the baseband SoC. It stores up to 64 users' NR Type II CSI
reports (32 ports, four beams per polarization, rank 2, 13 subbands), answers
the scheduler's pairing queries with the squared correlation of two users'
reconstructed precoders, and streams each user's port weights to the precoder
weight generator. It is one flat hardened level in ASAP7 at 1.125 GHz, with 20
SRAM macros.

**Release 1.2 is the signed-off release: the design of commit 6345f22,
built and judged in run 19.** One `make signoff` of that commit in a fresh
clone with an empty build folder (runs 19 and 19n) gave SIGNOFF PASS for
the base and the narrowed outline, every own check and its failing case as
it must, and the pin comparison; the session that ran it ended while the
base's own checks ran, and they and the pin comparison were run again on
the same final database with the same make targets. `signoff run ...
--record` and `--release` then passed on both revisions at commit 3e7ecf3,
whose design, constraints and flow stage inputs equal those of 6345f22.
Both revisions keep the closure aims: setup +14.88 ps and +11.68 ps, hold
+8.23 ps and +8.68 ps. Releases 1.1 (commit ecf236c) and 1.0 (commit
28f8d00) are kept in the release history below.

| base outline, run 19 | narrowed outline, run 19n |
|---|---|
| ![routed layout of the base outline: the report-store array along the south edge, the north band and the east column](runs/layout_base.png) | ![routed layout of the narrowed outline, the east column narrowed](runs/layout_narrow.png) |

The base outline is 230.688 x 144.180 um, the narrowed outline
212.220 x 144.180 um; both are built from one synthesis.

## Targets and results

Every figure names the run that gave it (records in `runs/`, table in
`runs/runs.rst`), and each timing figure the sign-off item that gives it,
by mode, corner and clock. Runs 19 and 19n are one `make signoff` of commit
6345f22 in a fresh clone with an empty build folder and the locked limits
beside it, at 7 threads a revision and 14 for each detailed route
(`runs/release_1_2.rst`). `runs/signoff.csv` holds their figures, recorded
with `signoff run ... --record` on each revision's final database; `signoff
run ... --release` then passed on each. The pin comparison of the two
routed databases passes, and fails on its damaged copy (one south pin
moved) as it must (`runs/pin_compare.txt`).

| target | requirement | base: run 19 (6345f22) | narrowed: run 19n (6345f22) |
|---|---|---|---|
| core clock, 5% OCV, 27 ps uncertainty | 888.888 ps, no negative slack | +14.88 ps (`setup/func/SS`, the unpacker's `user_updating[56]` to the synthesizer's `out_layer`); +102.0 ps at TT, +141.8 ps at FF (`setup/func/TT`, `setup/func/FF`) | +11.68 ps (`setup/func/SS`, lane 0's `conjugate_re[9]` to `term_ri[19]`); +95.6 ps at TT, +135.7 ps at FF (`setup/func/TT`, `setup/func/FF`) |
| hold, both modes, SS, TT and FF | no negative slack | +8.23 ps (`hold/func/FF` and `hold/shift/FF`, the report store's `g_bank[2].wdata[50]` to the copy 1 macro's `wd_in[50]`); +15.3 ps at TT, +26.9 ps at SS | +8.68 ps (`hold/func/FF` and `hold/shift/FF`, the report store's `g_bank[2].enable0` to the copy 0 macro's `ce_in`); +11.6 ps at TT, +10.9 ps at SS |
| port skew at the port registers | 5% of the period in `func` (44.4 ps on core_clk, 125 ps on hclk), 500 ps in `shift` | 35.4 ps (`port_skew/func/SS/core_clk`), 15.6 ps (`port_skew/func/SS/hclk`); worst over both modes and clocks 60.4 ps (`port_skew/shift/SS/hclk`, against 500 ps) | 19.6 ps (`port_skew/func/SS/core_clk`), 11.8 ps (`port_skew/func/SS/hclk`); worst over both modes and clocks 43.6 ps (`port_skew/shift/SS/hclk`, against 500 ps) |
| query to result without contention | at most 30 cycles | 29 cycles (bench `test=latency`) | same netlist |
| pair interval x lanes | at most 33 | 11 x 3 = 33 (bench `test=workload`) | same netlist |
| cells | about 50,000 placed | 72,094 placed standard cells (taps, fill and decap left out), 68,861 at synthesis (LANES = 3) | 71,476 placed |
| SRAM macros | 20 | 20 | 20 |
| starting utilization, outline 1.6:1 | 46% | 46.14% at the floorplan (die 230.688 x 144.180 um), 48.93% routed (`flow/outline.tcl`, `scripts/cell_mix.tcl`) | |
| narrowed revision, east 8% removed | about 56% | | 53.25% at the floorplan (die 212.220 x 144.180 um), 55.98% routed |
| SLVT share | at most 28% of cells | 22.58% (`scripts/cell_mix.tcl`) | 22.43% |
| signal routing M1 to M7, M8 and M9 power | | signal nets on M2 to M7, no global-route overflow, no router marker, no open or short | same |
| static IR drop | within 3% per rail | 2.24% worst rail (`ir drop/VSS`; VDD 1.89%) at 144.6 mW, feed points modelling bumps on M9 | 2.63% worst rail (`ir drop/VDD`; VSS 2.11%) at 144.1 mW |
| slew | the Liberty's 320 ps | 301.9 ps worst (`slew/func/SS`) | 310.6 ps worst (`slew/func/SS`) |
| clock-pin slew | 60 ps (the SDC's limit, and the kit's at TT) | 45.9 ps (`slew/func/TT`), 52.8 ps at SS (`make own-checks`) | 43.4 ps (`slew/func/TT`), 56.8 ps at SS (`make own-checks`) |
| SRAM clock advance over its input registers | zero or more | 22.6 to 134.7 ps at SS, 12.5 ps min at FF | 20.9 to 122.9 ps at SS, 11.5 ps min at FF |
| hold buffers | | 1,743 (823 scan, 879 functional, 41 SRAM) (`scripts/hold_buffers.tcl`) | 1,603 (835 scan, 763 functional, 5 SRAM) |

The narrowed utilization is derived from the measured netlist, as the
specification says, and lies below the requirements' "about 56%" because the
removed strip was free area of 2,100 um2 or so.

### Closure aims

The specification ("Closure aims") sets two aims above the sign-off's bars,
which stay those of the locked limits.

| aim | base, run 19 | narrowed, run 19n |
|---|---|---|
| setup, func, SS: every endpoint +5 ps or more | met, +14.88 ps (`setup/func/SS`) | met, +11.68 ps (`setup/func/SS`) |
| hold, every mode and corner: +6 ps or more | met, +8.23 ps (`hold/func/FF`, `hold/shift/FF`) | met, +8.68 ps (`hold/func/FF`, `hold/shift/FF`) |

Release 1.1 kept setup +9.91 ps and hold +8.0 ps in the base, and setup
+10.67 ps and hold +8.15 ps in the narrowed outline (runs 17 and 18);
release 1.0 kept setup +2.0 ps and hold +6.6 ps in the base (run 14), and
setup +2.3 ps and hold +4.2 ps in the narrowed outline (run 14n).

The testbench passes its runs on the RTL, and in the sign-off gatesim check
on the synthesized and the final netlists, in run 19's sign-off at commit
6345f22 and in the recording runs at commit 3e7ecf3, whose bench adds the
cut-write and back-to-back report cases. Coverage (100% of lines and
branches) and the mutant draw pass in the same runs. On the routed
databases of run 19 the scan shift simulation passes all eight chains, no
control output is unknown after reset in the four-state run, the AHB
power-up runs pass 12,000 seeds with `hready` tied to `hreadyout`, and the
hand-off views build and pass their checks, the derated SS view keeping
the north outputs +49.4 ps (base, `result_data[7]`) and +29.0 ps
(narrowed, `result_data[23]`) inside their budget counted from the mean
clock arrival.

## What is open

- **One build of release 1.2.** Release 1.1 rested on two `make signoff`
  runs in two clones that built equal databases. Release 1.2 rests on one
  (run 19): the design change was built once, and no second clone
  repeated it. The flow's stage inputs other than the RTL are those of
  release 1.1, whose repeat runs built equal databases, but no run has
  shown that the new netlist builds the same layouts again.
- **Run 19's base own checks ran after a stop.** The session that ran `make
  signoff` ended after the base's SIGNOFF PASS, during its own clock
  reports; the narrowed revision had ended with status 0. The base's own
  checks and failing cases and the pin comparison were then run in the
  same clone with the same make targets, on the same final database, and
  passed. One step of `make finish` ran again then: the GDS merge, whose
  output the recording and release runs of the sign-off judged again.
- **Access points.** The ECO drops the router's access points from the
  routed database after its second routing pass, because that pass wrote
  them in another order from run to run (`runs/repeat.rst`). No stage of
  the flow or the sign-off reads them; a router session on the final
  database makes them again (1 min 46 s of pin access at 14 threads in
  run 15n's route stage). The order itself is the router's and is not
  fixed here.

Each earlier miss has its cause in `runs/closure_base.rst` (sections "Runs
13 and 13n", "Run 13b, the route stage at commit 6354f81", "Runs 11 and
11n", "Runs 12 and 12n", "Run 12g, the clock gate swap" and "Run 12h, the
route stage at commit 03eaadb").

## Releases

**Release 1.2: commit 3e7ecf3, the layout of commit 6345f22.** Commit
6345f22 changes the RTL for two defects (see "RTL freeze"); the commits
after it up to 3e7ecf3 add the bench's cases for them and change documents
and the floorplan check, and no input of a flow stage. One `make signoff`
of commit 6345f22 (runs 19 and 19n) gave SIGNOFF PASS for both revisions,
every own check and its failing case as it must, and the pin comparison
and its failing case (the base's own checks run again after a session
stop, see "What is open"). At commit 3e7ecf3, on the same final databases,
`signoff run ... --record` wrote both revisions' figures to
`runs/signoff.csv` and `signoff run ... --release` gave SIGNOFF PASS on
both. Its figures are those of "Targets and results" above. Commits after
3e7ecf3 change documents only.

**Release 1.1: commit ecf236c.** Two `make signoff` runs of that commit in
two fresh clones at different paths (runs 17 and 18; run 17's base resumed
from its global route after a kill for memory) gave equal stage databases
through the final database and equal sign-off figures for both revisions,
SIGNOFF PASS for both, every own check and its failing case as it must, and
the pin comparison and its failing case. `signoff run ... --release` gave
SIGNOFF PASS on both revisions of both runs, and `--record` wrote run 18's
figures to `runs/signoff.csv` (since replaced by run 19's). Its RTL has
the two defects that release 1.2 mends.

| figure | base, runs 17 and 18 | narrowed, runs 17n and 18n |
|---|---|---|
| setup, func, SS | +9.91 ps | +10.67 ps |
| hold, worst | +8.0 ps (FF) | +8.15 ps (FF) |
| port skew, func, SS, core_clk | 24.7 ps | 18.6 ps |
| placed cells | 72,619 | 71,423 |
| IR drop, worst rail | 2.19% | 2.10% |

**Release 1.0: commit 28f8d00.** One `make signoff` of that commit from a
fresh clone with an empty build folder (runs 14 and 14n) built and judged
both revisions and exited with status 0, and `signoff run ... --record` and
`--release` gave SIGNOFF PASS for both revisions in the run's clone (29
checks passed each; the lock check, not applicable in the clone, passed on
its own in the working checkout). The commits after it up to 3b68b25 change
only records and documents. Its figures:

| figure | base, run 14 | narrowed, run 14n |
|---|---|---|
| setup, func, SS | +2.0 ps | +2.3 ps |
| hold, worst | +6.6 ps (FF) | +4.2 ps (shift, TT) |
| port skew, func, SS, core_clk | 23.0 ps | 42.8 ps |
| placed cells | 72,556 | 71,727 |
| IR drop, worst rail | 2.29% | 2.12% |

A rebuild of it in another clone gave other layouts (the base at +0.44 ps
of setup), because the north port region took its cells in an order that
changed from run to run. Commit ecac409 fixed that (`runs/repeat.rst`).

## RTL freeze

The RTL was frozen at commit 0569688, and from there an RTL change needs a
reason from a report, a review or a failing test. Three changes have been
made since. In commit 7fafd37 the AHB slave's state register got
`fsm_encoding = "none"`, because the sign-off `rtl` check of run 5 could not
pair its one-hot recoding with the RTL. In commit 80e366a a transfer that the
AHB slave holds over its reset waits at most two reset cycles, because a
slave that powered up in its held state with `hready` tied to `hreadyout`
stalled itself through the reset and then served a transfer that was never
made. The new power-up bench failed 477 of 12,000 seeds on the old slave (8
of them reached the core register file) and passes 40,000 on the new one.
Runs 7 to 18 route the RTL of commit 80e366a.

In commit 6345f22 the AHB slave takes a write's data at the first edge of
the data phase and starts its request no earlier than two edges later,
because a register write cut by an `hclk` reset was performed with the data
of a master in reset; and the synthesizer sets a user's pending flag at the
edge that sets its valid flag, because two back-to-back reports of one user
were rebuilt twice. The bench's `hclk_reset` and `rebuild_order` runs fail
on the earlier RTL and pass on this one. Runs 19 and 19n route it
(`runs/release_1_2.rst`).

| frozen netlist, base outline | run 8 |
|---|---|
| standard cells at synthesis | 8,191 um2 (68,866 cells in the synthesis report, 68,846 in the sign-off count; 20,852 um2 with the 12,660 um2 of macros) |
| standard cells at the floorplan, scan flops swapped, taps included | 8,918 um2 (8,760 um2 of cells and 158 um2 of taps, the outline script's count) |
| die for 46% at 1.6:1 | 230.688 x 144.180 um, core 228.528 x 139.860 um (46.19%) |

The netlist of commit 6345f22 has 68,861 cells in the sign-off count (run
19) and fills the same die to 46.14% at the floorplan.

## Known weaknesses

- The closure aims are met with 2 to 10 ps to spare (run 19: setup
  +14.88 ps and +11.68 ps, hold +8.23 ps and +8.68 ps). The ECO plans every
  endpoint under 7 ps of setup and 8 ps of hold in its own timing, and the
  loads that stay on a net that a delay cell splits under 16 ps, but its
  other routed edits (hold buffer removals, repeaters, clock splits) can
  move loads on the nets they touch, and its second round makes no routed
  edit: in run 17 it left `u_overlap_kernel/tag[3]` at +8.00 ps in its own
  timing (+8.0 ps at sign-off). The sign-off command's notes on closing
  report that a block's internal hold read 4 to 6 ps worse in flat timing
  at a top than alone, which the hold aim covers with 2 ps to spare.
- The flow's output budgets count from the slow corner's mean clock
  arrival in the tree stage's estimate, plus 10 ps (`flow/port_output_budget.tcl`).
  The sign-off's own port check counts from the register that its SDC picks
  (`at_mean_arrival`, timed before the SPEF is read), so it reads outputs
  more leniently than a top with the views does: in run 15n by 21 ps. The
  views check holds the views to the mean.
- The tree's slew splits (`flow/clock_slew.tcl`) add buffers in series on
  long branches. The tree stage now rebalances the leaves of the port
  registers (`flow/port_clock_balance.tcl`), but no other branch, so the
  skew and the hold buffers change with every change of the flow (hold
  buffers: run 9 2,348, run 10 1,828, run 11 1,968, run 13 1,754, run 14
  1,784, run 15 1,812, run 17 1,805, run 19 1,743; port skew of the narrowed outline
  21.7 ps in run 12n, 42.8 ps in runs 13n and 14n, 18.1 ps in run 15n,
  18.6 ps in run 17n, 19.6 ps in run 19n), and the slew
  splits judge the placement estimate, which a routed leaf net exceeded by
  15 ps in run 10.
- Two detailed routes, or a detailed route beside a whole sign-off run
  and other work, need more memory than the machine's 47 GB: run 12's base
  route (26.2 GB) was killed beside a trial's sign-off run, run 15's
  (24.7 GB) beside the narrowed revision's sign-off run, a second clone's
  flow and two view checks, and run 17's (26.5 GB) beside run 17n's
  sign-off run and a second clone's two global routes. The sign-off run's
  routing check starts several OpenROAD sessions of up to 5 GB each.
- The ECO's second routing pass, in the router's own session, reroutes the
  whole block: 30 minutes on 12 threads for two repeaters in run 8, at a peak
  of 27.4 GB. Two detailed routes at once need more memory than the machine
  has, so `make signoff` routes the two revisions one after the other.
- The ECO plan does not time a setup repeater or a clock net split before
  keeping it, and has no edit for a setup miss that no hold buffer removal,
  threshold swap or wire of 50 ps or more mends (a slow stage that drives a
  short wire, or a path whose cells are all SLVT already). Its second round
  makes threshold swaps only: a hold, slew or clock miss left after the
  first round's routing, or a setup miss that swaps do not mend, fails
  sign-off. Each of runs 9, 11n, 12n and 13 failed on what its ECO left or
  made.
- A clock gate swap is judged against the shift mode's hold from the gate's
  registers less the largest advance of their early clock, and a register
  swap (commit 6354f81) against the shift mode's hold into and from the
  register less what the functional mode's timing lost by it: bounds rather
  than a timing of the shift mode with the swap made; the second round's
  shift plan then times it, but makes no routed edit. A register swap
  gains about 6 ps and may leave an endpoint short of the plan's margin
  (run 13's replay: +1.79 ps; run 14: +0.88 to +6.90 ps at `term_ri[19]`;
  run 15: -2.38 to +3.44 ps there, and a repeater after it; run 17:
  -15.03 to -9.08 ps there, and a repeater after it).
- A write to a core register takes 6 or 7 `hclk` wait states at any
  spacing (interface notes, "Access timing"), because the slave waits two
  edges after taking the write data before it starts the core request;
  reads take 4 to 7. Software that writes in bursts sees the cost on every
  write.
- The IR check counts each macro's Liberty power (about 3.2 mW at the workload)
  and adds the specification's 3 mW or 2 mW to it, so its drop is pessimistic.
- The clock gates' clock pins sit 50 to 150 ps ahead of the register mean at
  SS, so every enable path loses that time. In run 8 the tightest enable
  paths kept +25.7 ps (the synthesizer's control gate) and +30.0 ps (the
  unpacker's); in run 9 the unpacker's gate enable from `report_valid` was
  the worst path at global route (-21.9 ps in the flow's estimate), though
  not among the misses after routing; in run 10 global routing's repair
  met setup in both revisions. In run 12n that enable was the one miss at
  sign-off (-2.08 ps at SS), its gate clocked about 207 ps before the port
  registers that the input delay refers to, with every cell of the path
  already SLVT; the ECO now swaps such a gate to its SLVT twin, whose setup
  time is shorter (commit 6f72db5). In runs 13n and 14n the same enable was the
  worst path at sign-off again, at +2.3 ps, above zero, so the ECO left it.
- At power-up the core register file can act on random request and
  synchronizer state in its first core edges, before its reset has taken
  effect (about 12% of the power-up seeds). The reset that follows restores
  every register such an access could write, and no check after reset fails,
  but the specification's "the core acts only on a request edge seen after its
  own reset ends" does not strictly allow it.
- The hand-off views carry the sign-off derates (SS with the late, FF
  with the early clock-to-output). A Liberty arc has one clock-to-output,
  so no view serves hold at SS.
- The scan shift and reset simulations have no cell delays (20 ps on flop
  outputs only).
- Sign-off in a fresh clone compares the locked limits only where they lie
  beside the clone as beside the working checkout. Runs 15, 17 and 18 had
  them, and the lock check passed; in runs 14, 14n, 19 and 19n it was not
  applicable (the locked limits copied into the clone left its limits file
  unchanged), and `signoff lock` passed on its own in the working checkout
  at commit 3e7ecf3.

## Using it

The tools are those on the project's machine: OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD
and KLayout, and the sign-off command `signoff`, which the
project needs for every check and which is the project's sign-off. Only a
`SIGNOFF PASS` from it is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check and vectors, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan check and its failing case, and `signoff run --early` on the placed database |
| `make signoff` | one synthesis, then for each revision (base and narrowed) side by side at 7 threads, their detailed routes one after the other at 14: every stage to GDS with the ECO inside the detailed-route stage, the hand-off views, the whole `signoff run` and the project's own checks below on the same final database, each revision's log and stage hashes (`make stage-hashes`) in `build/logs/`; then the pin comparison of both routed databases and its failing case. It fails if any of them fails |
| `make eco` | shows the ECO record of the detailed-route stage (`flow/eco.tcl`): the routed database is extracted, each mode is planned in a session of its own, with the earlier modes' delay cells in place (delay cells on every endpoint under the hold margin, and on each load that stays on a net that such a cell splits and holds under the margin plus 8 ps, hold buffers off setup misses where a buffer is the one load of its input net, SLVT twins of the combinational cells on a setup miss where hold allows, then of its capturing and launching registers where hold into and from them allows, the SLVT twin of a clock gate whose enable misses where its registers keep their setup and hold margins, then a repeater halfway along the slowest wire of 50 ps or more of a setup miss that takes the loads nearer to it than to the driver, a repeater on each net with a slew miss, a clone of the driving buffer for the far half of the loads of a clock net whose routed slew passes the clock-path limit less 4 ps), and the edits are applied and routed again in the router's own session, whose access points are then dropped from the database (they are the router's working data, and its parallel pass wrote them in another order from run to run), after which a second round extracts and plans the routed result again and makes only its threshold swaps; without a planned edit the database is kept |
| `make model` | regenerates the bench's vectors in `tests/cases/` from the reference model and runs its self-check |
| `make sim` | the testbench through `signoff run --only lock,design,bench` |
| `make synth` ... `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow stages, for `VARIANT=base` (default) or `VARIANT=narrow` |
| `make floorplan-check` | holds the floorplan, the placed design and the flow's settings to the floorplan and scan targets (`scripts/check_floorplan.tcl`), the base outline's utilization and `TARGET_UTILIZATION` to the specification's 46% and its die to 1.6:1; `floorplan-check-bad` must fail on damaged copies and name each of their five faults |
| `make bumps` | regenerates the IR feed points from the floorplan and compares them with `signoff/csi_engine.bumps-base.toml` |
| `make layout-picture` | the placed layout, density and routing-demand pictures |
| `make pin-order`, `make pin-compare` | the pin order of a revision from its routed database (`scripts/pin_order.tcl`), and the comparison of both revisions (`scripts/pin_compare.tcl`): north, south and west pins equal by name, layer and coordinates, east pins in the same order on the moved edge; `PIN_STAGE=3_place` compares the placed databases. `pin-compare-bad` must fail on a copy with one south pin moved, naming it alone |
| `make views` | the hand-off views of the outline from its final database into `build/views/`: GDS, abstract LEF, pin order, Liberty of the functional mode at SS and FF with the sign-off derates and at TT without, netlist, SPEF and the SDC of each mode (`doc/integration.rst`). The abstract and pin order of each revision are also committed in `views/`, and the sign-off holds them equal to the rebuilt ones |

The project's own checks cover what the sign-off command does not measure.
Each has a `-bad` target that builds a damaged input and requires the check
to fail on it, naming the fault.

| target | check |
|---|---|
| `own-checks` | `scripts/clock_report.tcl` in both modes at SS, FF and TT: insertion delay and skew at the port registers, the SRAM clock advance, clock-pin slew at every pin of the trees against the SDC's 60 ps clock-path limit, and hold on every SRAM input pin; `scripts/cell_mix.tcl`: the SLVT share (at most 28%) and utilization as the plan defines it |
| `scan-shift` | Icarus shift simulation of the final netlist through all eight chains, with the chain order written by the stitching hook |
| `reset-x` | four-state Icarus run, RTL and final netlist: no control output is unknown after both resets at their minimum length |
| `ahb-powerup` | Verilator runs of the whole block with `hready` tied to `hreadyout`, 12,000 seeds that each start every register without a reset at a random value, release the resets in one of four orders and run a short AHB sequence; any access that the master did not make fails (`-bad`: the slave of commit 87d39b0) |
| `views-check` | `scripts/views_check.tcl`: each Liberty view read back in OpenSTA under a one-instance top, its pins against the netlist's ports, its port timing against the port budgets, and each output's clock-to-output against the block's own timing at that corner (`scripts/port_arrivals.tcl`: not earlier than the late arrival at SS, not later than the early arrival at FF); `scripts/lef_check.tcl`: the abstract's pins, supplies, obstructions and size |

Build results go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the three SRAM macros, with the LEF's pins |
| `tb/` | the self-checking top-level testbench, and the benches of the scan shift and reset checks |
| `model/` | the bit-accurate Python reference model and the vector generator |
| `tests/cases/` | vectors written by the model, and the damaged inputs of the project's own checks |
| `constraints/` | SDC by mode, clock and interface, in ps and fF |
| `flow/` | the ORFS configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits, the generated bump feed points and the pending list |
| `doc/` | the specification, the interface notes, the integration notes and the design review |
| `views/` | the hand-off contract of each revision: its abstract LEF and pin order, as `make views` writes them |
| `runs/` | the table of runs and a record of each run that decided something |
