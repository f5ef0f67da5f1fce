# csi_engine

csi_engine is the Type II CSI reconstructor and MU-MIMO pairing correlator of
one carrier of the baseband SoC. It stores up to 64 users' NR Type II CSI
reports (32 ports, four beams per polarization, rank 2, 13 subbands), answers
the scheduler's pairing queries with the squared correlation of two users'
reconstructed precoders, and streams each user's port weights to the precoder
weight generator. It is one flat hardened level in ASAP7 at 1.125 GHz, with 20
SRAM macros.

**Release 1.1 (commit ecf236c) is the signed-off release.** Two `make
signoff` runs of that commit in two fresh clones at different paths (runs
17 and 18; run 17's base route was killed for memory and resumed from its
global route in the same clone) gave SIGNOFF PASS for the base and the
narrowed outline, equal stage databases from synthesis to the final
database in both revisions, and equal sign-off figures; `signoff run ...
--release` passed on both revisions of both runs. Both revisions keep the closure aims: setup
+9.91 ps and +10.67 ps, hold +8.0 ps and +8.15 ps. Release 1.0 (commit
28f8d00) is kept in the release history below.

| base outline, run 18 | narrowed outline, run 18n |
|---|---|
| ![routed layout of the base outline: the report-store array along the south edge, the north band and the east column](runs/layout_base.png) | ![routed layout of the narrowed outline, the east column narrowed](runs/layout_narrow.png) |

The base outline is 230.688 x 144.180 um, the narrowed outline
212.220 x 144.180 um; both are built from one synthesis.

## Targets and results

Every figure names the run that gave it (records in `runs/`, table in
`runs/runs.rst`), and each timing figure the sign-off item that gives it,
by mode, corner and clock. Runs 17 and 18 are two `make signoff` runs of
commit ecf236c in two fresh clones at different paths, each with an empty
build folder and the locked limits beside it, at 7 threads a revision and
14 for each detailed route. Run 17's base route was killed for memory (a
second clone's flow and the narrowed sign-off run beside it) and was
resumed in the same clone from its global-route database; run 18 ran
through. Both gave the same stage databases and the same sign-off figures
but the RTL simulation's run time (`runs/repeat.rst`, "Release 1.1"), so
one column serves each revision. `runs/signoff.csv` holds run 18's
figures, recorded with `signoff run ... --record` on each revision's final
database in its clone; `signoff run ... --release` then passed on each. The pin comparison of the two
routed databases passes in both runs, and fails on its damaged copy (one
south pin moved) as it must (`runs/pin_compare.txt`).

| target | requirement | base: runs 17 and 18 (ecf236c) | narrowed: runs 17n and 18n (ecf236c) |
|---|---|---|---|
| core clock, 5% OCV, 27 ps uncertainty | 888.888 ps, no negative slack | +9.91 ps (`setup/func/SS`, lane 0's `conjugate_im[9]` to `term_ir[18]`); +104.3 ps at TT, +138.2 ps at FF (`setup/func/TT`, `setup/func/FF`) | +10.67 ps (`setup/func/SS`, the unpacker's `user_valid[51]` to the synthesizer's `candidate_user[4]`); +98.0 ps at TT, +138.8 ps at FF (`setup/func/TT`, `setup/func/FF`) |
| hold, both modes, SS, TT and FF | no negative slack | +8.0 ps (`hold/func/FF` +7.997 ps and `hold/shift/FF` +8.001 ps, the front end's `align_tag[4][3]` to the overlap kernel's `tag[3]`); +14.4 ps at TT, +20.4 ps at SS | +8.15 ps (`hold/func/FF` and `hold/shift/FF`, `skid_data[3]` to `head_data[3]` in the report store); +13.3 ps at TT, +16.9 ps at SS |
| port skew at the port registers | 5% of the period in `func` (44.4 ps on core_clk, 125 ps on hclk), 500 ps in `shift` | 24.7 ps (`port_skew/func/SS/core_clk`), 47.0 ps (`port_skew/func/SS/hclk`); worst over both modes and clocks 47.1 ps (`port_skew/shift/SS/hclk`, against 500 ps) | 18.6 ps (`port_skew/func/SS/core_clk`), 17.5 ps (`port_skew/func/SS/hclk`); worst over both modes and clocks 46.6 ps (`port_skew/shift/SS/core_clk`, against 500 ps) |
| query to result without contention | at most 30 cycles | 29 cycles (bench `test=latency`) | same netlist |
| pair interval x lanes | at most 33 | 11 x 3 = 33 (bench `test=workload`) | same netlist |
| cells | about 50,000 placed | 72,619 placed standard cells (taps, fill and decap left out), 68,846 at synthesis (LANES = 3) | 71,423 placed |
| SRAM macros | 20 | 20 | 20 |
| starting utilization, outline 1.6:1 | 46% | 46.19% at the floorplan (die 230.688 x 144.180 um), 49.10% routed (`flow/outline.tcl`, `scripts/cell_mix.tcl`) | |
| narrowed revision, east 8% removed | about 56% | | 53.31% at the floorplan (die 212.220 x 144.180 um), 56.04% routed |
| SLVT share | at most 28% of cells | 22.21% (`scripts/cell_mix.tcl`) | 22.29% |
| signal routing M1 to M7, M8 and M9 power | | signal nets on M2 to M7, no global-route overflow, no router marker, no open or short | same |
| static IR drop | within 3% per rail | 2.19% worst rail (`ir drop/VSS`; VDD 1.64%) at 144.4 mW, feed points modelling bumps on M9 | 2.10% worst rail (`ir drop/VSS`; VDD 1.72%) at 144.4 mW |
| slew | the Liberty's 320 ps | 292.2 ps worst (`slew/func/SS`) | 287.2 ps worst (`slew/func/SS`) |
| clock-pin slew | 60 ps (the SDC's limit, and the kit's at TT) | 45.4 ps (`slew/func/TT`), 52.0 ps at SS (`make own-checks`) | 44.9 ps (`slew/func/TT`), 52.2 ps at SS (`make own-checks`) |
| SRAM clock advance over its input registers | zero or more | 19.3 to 143.7 ps at SS, 11.5 ps min at FF | 19.6 to 124.7 ps at SS, 11.4 ps min at FF |
| hold buffers | | 1,805 (751 scan, 1,019 functional, 34 SRAM, 1 scan enable) (`scripts/hold_buffers.tcl`) | 1,646 (828 scan, 803 functional, 15 SRAM) |

The narrowed utilization is derived from the measured netlist, as the
specification says, and lies below the requirements' "about 56%" because the
removed strip was free area of 2,100 um2 or so.

### Closure aims

The specification ("Closure aims") sets two aims above the sign-off's bars,
which stay those of the locked limits.

| aim | base, runs 17 and 18 | narrowed, runs 17n and 18n |
|---|---|---|
| setup, func, SS: every endpoint +5 ps or more | met, +9.91 ps (`setup/func/SS`) | met, +10.67 ps (`setup/func/SS`) |
| hold, every mode and corner: +6 ps or more | met, +8.0 ps (`hold/func/FF`, `hold/shift/FF`) | met, +8.15 ps (`hold/func/FF`, `hold/shift/FF`) |

Release 1.0 kept setup +2.0 ps and hold +6.6 ps in the base (run 14), and
setup +2.3 ps and hold +4.2 ps in the narrowed outline (run 14n); a rebuild
of it gave the base +0.44 ps of setup. Run 15 of commit ecac409 missed the
hold aim in the base (+3.31 ps), because a delay cell's reroute took early
arrival from another SRAM pin on the same net; the ECO now gives that pin
a delay cell of its own (in run 17, the copy 1 macro's `wd_in[61]`, +3.53 ps
in the ECO's timing once the copy 0 pin's cell split the net).

The testbench passes its runs on the RTL and, in the sign-off gatesim check,
on the synthesized and the final netlists of runs 17 and 18. Coverage
(100% of lines and branches) and the mutant draw pass in the same runs. On
the routed databases of both runs the scan shift simulation
passes all eight chains, no control output is unknown after reset in the
four-state run, the AHB power-up runs pass 12,000 seeds with `hready` tied
to `hreadyout`, and the hand-off views build and pass their checks, the
derated SS view keeping the north outputs +45.3 ps (base, `query_ready`)
and +21.3 ps (narrowed, `result_valid`) inside their budget counted from
the mean clock arrival.

## What is open

- **Run 17's base was resumed.** Its detailed route was killed by the
  kernel's out-of-memory killer at 26.5 GB, while the second clone's two
  global routes and run 17's narrowed sign-off run ran beside it; it was
  resumed from its global-route database in the same clone. Its databases
  from there on equal those of run 18, which ran through, but the release
  rests on one uninterrupted `make signoff` and one resumed one. A 32 GB
  swap file was then added to the machine (not part of the project); with
  it, run 18's route and two sign-off runs beside it used up to 15 GB of
  swap and finished.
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

**Release 1.1: commit ecf236c.** Two `make signoff` runs of that commit in
two fresh clones at different paths (runs 17 and 18; run 17's base resumed
from its global route after a kill for memory) gave equal stage databases
through the final database and equal sign-off figures for both revisions,
SIGNOFF PASS for both, every own check and its failing case as it must, and
the pin comparison and its failing case. `signoff run ... --release` gave
SIGNOFF PASS on both revisions of both runs, and `--record` wrote run 18's
figures to `runs/signoff.csv`. Its figures are those of "Targets and
results" above.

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
reason from a report, a review or a failing test. Two changes have been made
since. In commit 7fafd37 the AHB slave's state register got
`fsm_encoding = "none"`, because the sign-off `rtl` check of run 5 could not
pair its one-hot recoding with the RTL. In commit 80e366a a transfer that the
AHB slave holds over its reset waits at most two reset cycles, because a
slave that powered up in its held state with `hready` tied to `hreadyout`
stalled itself through the reset and then served a transfer that was never
made. The new power-up bench failed 477 of 12,000 seeds on the old slave (8
of them reached the core register file) and passes 40,000 on the new one.
Runs 7 to 10 route the netlist of commit 80e366a.

| frozen netlist, base outline | run 8 |
|---|---|
| standard cells at synthesis | 8,191 um2 (68,866 cells in the synthesis report, 68,846 in the sign-off count; 20,852 um2 with the 12,660 um2 of macros) |
| standard cells at the floorplan, scan flops swapped, taps included | 8,918 um2 (8,760 um2 of cells and 158 um2 of taps, the outline script's count) |
| die for 46% at 1.6:1 | 230.688 x 144.180 um, core 228.528 x 139.860 um (46.19%) |

## Known weaknesses

- The closure aims are met with 2 to 5 ps to spare (runs 17 and 18: setup
  +9.91 ps and +10.67 ps, hold +8.0 ps and +8.15 ps). The ECO plans every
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
  1,784, run 15 1,812, run 17 1,805; port skew of the narrowed outline
  21.7 ps in run 12n, 42.8 ps in runs 13n and 14n, 18.1 ps in run 15n,
  18.6 ps in run 17n), and the slew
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
  them, and the lock check passed; in runs 14 and 14n it was not
  applicable.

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
