# csi_engine

csi_engine is the Type II CSI reconstructor and MU-MIMO pairing correlator of
one carrier of the baseband SoC. It stores up to 64 users' NR Type II CSI
reports (32 ports, four beams per polarization, rank 2, 13 subbands), answers
the scheduler's pairing queries with the squared correlation of two users'
reconstructed precoders, and streams each user's port weights to the precoder
weight generator. It is one flat hardened level in ASAP7 at 1.125 GHz, with 20
SRAM macros.

**Neither revision is in a release, and the base outline is not signed
off.** One `make signoff` of commit 1e049c0 from a fresh clone (runs 10 and
10n) gave SIGNOFF PASS for the narrowed outline, with every own check
passing, and SIGNOFF FAIL for the base outline on one item: clock-pin slew
60.1 ps against 60 ps at TT on one flop of lane 1 (the own clock report reads
65.6 ps at SS on 13 flops of the same leaf net). Every other sign-off check
of the base passed, setup and hold included. The miss stands in
`signoff/pending`. The ECO stage now splits such a clock net (commit
9c06aef). Run 10's route stage again at that commit (run 10e) closed the
slew (43.6 ps at TT, 48.6 ps at SS), but the split moved the far flops'
clock and one path into them went from +24.1 ps to -0.7 ps of setup. The
ECO stage now ends with a second round that extracts and plans the routed
result again and makes threshold swaps alone (commit 7a44f8b). Run on run
10e's database (run 10f), it swapped two cells of that path, and the base's
whole sign-off then passed every check but `rebuilt`, which had no views
yet, and passed `rebuilt` once they were built. Runs 10e and 10f are
trials from run 10's global-route database, not a `make signoff`: the base
is signed off only when one from a clean checkout passes, and none has run
at the present commit.

| base outline, run 10 (not signed off) | narrowed outline, run 10n (signed off) |
|---|---|
| ![routed layout of the base outline: the report-store array along the south edge, the north band and the east column](runs/layout_base.png) | ![routed layout of the narrowed outline, the east column narrowed](runs/layout_narrow.png) |

The base outline is 230.688 x 144.180 um, the narrowed outline
212.220 x 144.180 um; both are built from one synthesis.

## Targets and results

Every figure names the run that gave it (records in `runs/`, table in
`runs/runs.rst`). Runs 10 and 10n are one `make signoff` of commit 1e049c0
in a fresh clone with an empty build folder, on 12 threads, both revisions
side by side (`runs/closure_base.rst`, section "Runs 10 and 10n"). The
base column gives run 10, which failed on clock-pin slew alone, and beside
it run 8 (commit 19243f2), the last base run that passed. `runs/signoff.csv`
holds run 8's figures for the base and run 9n's for the narrowed outline;
the record check passed in both revisions of run 10 (its figures lie
within 2% of them). The pin comparison of the two routed databases of run
10 passes (`runs/pin_compare.txt`).

| target | requirement | base: run 10 (1e049c0) | base: run 8 (19243f2) | narrowed: run 10n (1e049c0) |
|---|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps uncertainty | 888.888 ps, no negative slack | +1.3 ps (func, SS, lane 0's `term_ii`); +87.1 ps at TT and +127.2 ps at FF; outputs +8.2 ps at SS | +1.6 ps; +101.9 ps at TT, +139.6 ps at FF; outputs +7.7 ps | +4.6 ps (func, SS); +97.2 ps at TT and +138.9 ps at FF |
| hold at SS and FF, both modes | no negative slack | +1.9 ps worst (FF), +18.9 ps at SS | +1.9 ps (FF), +17.4 ps at SS | +3.0 ps worst (FF), +27.1 ps at SS |
| port skew at the port registers, core_clk | at most 44.4 ps at SS (the sign-off bar) | 24.6 ps at SS | 27.5 ps at SS | 22.4 ps at SS |
| query to result without contention | at most 30 cycles | 29 cycles (bench `test=latency`) | same | same netlist |
| pair interval x lanes | at most 33 | 11 x 3 = 33 (bench `test=workload`) | same | same netlist |
| cells | about 50,000 placed | 72,614 placed standard cells (taps, fill and decap left out), 68,846 at synthesis (LANES = 3) | 72,581 placed | 71,209 placed |
| SRAM macros | 20 | 20 | 20 | 20 |
| starting utilization, outline 1.6:1 | 46% | 46.19% at the floorplan (die 230.688 x 144.180 um), 49.09% routed (`flow/outline.tcl`, `scripts/cell_mix.tcl`) | 46.19%, 49.06% routed | |
| narrowed revision, east 8% removed | about 56% | | | 53.31% at the floorplan (die 212.220 x 144.180 um), 55.91% routed |
| SLVT share | at most 28% of cells | 21.59% (`scripts/cell_mix.tcl`) | 21.74% | 21.86% |
| signal routing M1 to M7, M8 and M9 power | | signal nets on M2 to M7, no global-route overflow, no router marker, no open or short | same | same |
| static IR drop | within 3% per rail | 2.36% worst rail at 144.4 mW, feed points modelling bumps on M9 | VSS 2.35%, VDD 1.75% at 144.4 mW | 2.10% worst rail at 144.3 mW |
| slew | the Liberty's 320 ps | 282.7 ps worst at SS | 313.1 ps | 307.4 ps |
| clock-pin slew | 60 ps (the SDC's limit, and the kit's at TT) | **60.1 ps at TT** (sign-off), **65.6 ps at SS** (`make own-checks`), one leaf net | 51.8 ps at SS | 45.2 ps at TT, 58.4 ps at SS |
| SRAM clock advance over its input registers | zero or more | 12.4 to 142.2 ps at SS, 9.6 ps min at FF (`make own-checks`) | 17.3 ps min at SS | 15.4 to 108.4 ps at SS, 9.7 ps min at FF |
| hold buffers | | 1,828 (800 scan, 995 functional, 32 SRAM, 1 scan enable) (`scripts/hold_buffers.tcl`) | 1,808 | 1,474 (732 scan, 730 functional, 12 SRAM) |

The narrowed utilization is derived from the measured netlist, as the
specification says, and lies below the requirements' "about 56%" because the
removed strip was free area of 2,100 um2 or so.

The testbench passes its runs on the RTL and, in the sign-off gatesim check,
on the synthesized and the final netlists of runs 10 and 10n. Coverage (100%
of lines and branches) and the mutant draw pass in the same runs. On both
routed databases of run 10 the scan shift simulation passes all eight
chains, no control output is unknown after reset in the four-state run, the
AHB power-up runs pass 12,000 seeds with `hready` tied to `hreadyout`, and
the hand-off views build and pass their checks.

## What is open

- Base clock-pin slew (run 10): the leaf net of lane 1's `pipe_clk` drives
  24 flops across 65 um, and after routing its 13 far flops read up to
  65.6 ps at SS (60.1 ps at TT, which sign-off judges) against the SDC's
  60 ps; the tree stage's estimate had passed it under 50 ps. A larger or
  SLVT leaf buffer on the routed database gained 3 to 7 ps, not enough at
  SS. The ECO stage now clones the driving buffer of such a net for its far
  half of loads (commit 9c06aef). Tried on run 10's global-route database
  (run 10e), it closed the slew, but `g_lane[1].u_lane/overlap_ir[12]`,
  now clocked through the clone, went from +24.1 ps to -0.7 ps of setup at
  SS on its path from `u_overlap_kernel/lane_coef_a[29]`. The ECO plan
  does not time the split. Its new second round (commit 7a44f8b), run on
  run 10e's database (run 10f), swapped two cells of that path to SLVT
  (+2.2 ps at sign-off), and the base's sign-off passed every check but
  `rebuilt`, for want of views at the time, which passed once they were
  built (run 10f). This has not run in a
  `make signoff`, so the pending row stays until one passes.
- The flow's margins: setup and hold close with a few ps at sign-off
  (run 10: base setup +1.3 ps, hold +1.9 ps; narrowed +4.6 ps and
  +3.0 ps), and runs of one flow do not repeat across clones, so a run of
  the same flow can pass or fail. Runs 9 and 10 of the base failed on
  different items.
- The flow at the present commit has had no whole run: commits 9c06aef
  (the ECO's clock net split) and 7a44f8b (its second round) came after run
  10; runs 10e and 10f tried them from run 10's global-route database, the
  second round in a session of its own rather than in the router's.

Each has its cause in `runs/closure_base.rst` (sections "Runs 10 and 10n"
"Run 10's clock-pin slew", "Run 10e, the clock net split" and "Run 10f,
the ECO's second round"). The port
register clock balance of the tree stage moved nothing in run 10; its effect was shown only on run 9's
tree database. The threshold swaps of the ECO had nothing to mend in run
10; they were tried on run 9e's routed database.

## Release

Release 1.0 is not marked, because the base outline is not signed off.
`make signoff` from a clean checkout at commit 1e049c0 built and judged both
revisions: the narrowed outline passed, the base failed on one clock pin.
Run 10n's final database gave SIGNOFF PASS under `signoff run
signoff/csi_engine.toml -D variant=narrow --release` (as run 9n's had), so
the narrowed outline meets the release bars on its own; the base was not
run with `--release`, since it fails.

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

- The margins at sign-off are thin in both revisions: in run 10 setup
  +1.3 ps (base) and +4.6 ps (narrowed) at SS, hold +1.9 and +3.0 ps at FF,
  and the narrowed outline's worst clock pin 58.4 ps at SS against 60 ps.
  The ECO plan aims 5 ps past zero in its own timing of the routed
  database. The sign-off command's notes on closing report that a block's
  internal hold read 4 to 6 ps worse in flat timing at a top than alone,
  which is more than either revision keeps (`doc/integration.rst`).
- The tree's slew splits (`flow/clock_slew.tcl`) add buffers in series on
  long branches. The tree stage now rebalances the leaves of the port
  registers (`flow/port_clock_balance.tcl`), but no other branch, so the
  skew and the hold buffers still vary from run to run (hold buffers: run 9
  2,348, run 10 1,828), and the slew splits judge the placement estimate,
  which a routed leaf net exceeded by 15 ps in run 10.
- The ECO's second routing pass, in the router's own session, reroutes the
  whole block: 30 minutes on 12 threads for two repeaters in run 8, at a peak
  of 27.4 GB. Two detailed routes at once need more memory than the machine
  has, so `make signoff` routes the two revisions one after the other.
- The ECO plan does not time a setup repeater or a clock net split before
  keeping it, and has no edit for a setup miss that no hold buffer removal,
  threshold swap or wire of 50 ps or more mends. Its second round makes
  threshold swaps only: a hold, slew or clock miss left after the first
  round's routing, or a setup miss that swaps do not mend, fails sign-off.
- The IR check counts each macro's Liberty power (about 3.2 mW at the workload)
  and adds the specification's 3 mW or 2 mW to it, so its drop is pessimistic.
- The clock gates' clock pins sit 50 to 150 ps ahead of the register mean at
  SS, so every enable path loses that time. In run 8 the tightest enable
  paths kept +25.7 ps (the synthesizer's control gate) and +30.0 ps (the
  unpacker's); in run 9 the unpacker's gate enable from `report_valid` was
  the worst path at global route (-21.9 ps in the flow's estimate), though
  not among the misses after routing; in run 10 global routing's repair
  met setup in both revisions.
- At power-up the core register file can act on random request and
  synchronizer state in its first core edges, before its reset has taken
  effect (about 12% of the power-up seeds). The reset that follows restores
  every register such an access could write, and no check after reset fails,
  but the specification's "the core acts only on a request edge seen after its
  own reset ends" does not strictly allow it.
- The hand-off views carry no OCV and only the late clock-to-output, so a top
  timed with them is more lenient than the block's sign-off
  (`doc/integration.rst`).
- The scan shift and reset simulations have no cell delays (20 ps on flop
  outputs only).
- Sign-off in a fresh clone outside the project's folder finds no locked
  limits to compare, and gives the lock check as not applicable; in the
  working checkout it passes.

## Using it

The tools are those on the project's machine: OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD
and KLayout, and the sign-off command `signoff`, which the
project needs for every check and which is the project's sign-off. Only a
`SIGNOFF PASS` from it is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check and vectors, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan check and its failing case, and `signoff run --early` on the placed database |
| `make signoff` | one synthesis, then for each revision (base and narrowed) side by side: every stage to GDS with the ECO inside the detailed-route stage, the hand-off views, the whole `signoff run` and the project's own checks below on the same final database, each revision's log in `build/logs/`; then the pin comparison of both routed databases and its failing case. It fails if any of them fails |
| `make eco` | shows the ECO record of the detailed-route stage (`flow/eco.tcl`): the routed database is extracted, each mode is planned in a session of its own (delay cells on hold misses, hold buffers off setup misses, SLVT twins of the combinational cells on a setup miss where hold allows, then a repeater halfway along the slowest wire of 50 ps or more of a setup miss that takes the loads nearer to it than to the driver, a repeater on each net with a slew miss, a clone of the driving buffer for the far half of the loads of a clock net whose routed slew passes the clock-path limit less 4 ps), and the edits are applied and routed again in the router's own session, after which a second round extracts and plans the routed result again and makes only its threshold swaps; without a planned edit the database is kept |
| `make model` | regenerates the bench's vectors in `tests/cases/` from the reference model and runs its self-check |
| `make sim` | the testbench through `signoff run --only lock,design,bench` |
| `make synth` ... `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow stages, for `VARIANT=base` (default) or `VARIANT=narrow` |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets (`scripts/check_floorplan.tcl`) |
| `make bumps` | regenerates the IR feed points from the floorplan and compares them with `signoff/csi_engine.bumps-base.toml` |
| `make layout-picture` | the placed layout, density and routing-demand pictures |
| `make pin-order`, `make pin-compare` | the pin order of a revision from its routed database (`scripts/pin_order.tcl`), and the comparison of both revisions (`scripts/pin_compare.tcl`): north, south and west pins equal by name, layer and coordinates, east pins in the same order on the moved edge; `PIN_STAGE=3_place` compares the placed databases. `pin-compare-bad` must fail on a copy with one south pin moved, naming it alone |
| `make views` | the hand-off views of the outline from its final database into `build/views/`: GDS, abstract LEF, pin order, Liberty of the functional mode at SS, TT and FF, netlist, SPEF and the SDC of each mode (`doc/integration.rst`). The abstract and pin order of each revision are also committed in `views/`, and the sign-off holds them equal to the rebuilt ones |

The project's own checks cover what the sign-off command does not measure.
Each has a `-bad` target that builds a damaged input and requires the check
to fail on it, naming the fault.

| target | check |
|---|---|
| `own-checks` | `scripts/clock_report.tcl` in both modes at SS, FF and TT: insertion delay and skew at the port registers, the SRAM clock advance, clock-pin slew at every pin of the trees against the SDC's 60 ps clock-path limit, and hold on every SRAM input pin; `scripts/cell_mix.tcl`: the SLVT share (at most 28%) and utilization as the plan defines it |
| `scan-shift` | Icarus shift simulation of the final netlist through all eight chains, with the chain order written by the stitching hook |
| `reset-x` | four-state Icarus run, RTL and final netlist: no control output is unknown after both resets at their minimum length |
| `ahb-powerup` | Verilator runs of the whole block with `hready` tied to `hreadyout`, 12,000 seeds that each start every register without a reset at a random value, release the resets in one of four orders and run a short AHB sequence; any access that the master did not make fails (`-bad`: the slave of commit 87d39b0) |
| `views-check` | `scripts/views_check.tcl`: each Liberty view read back in OpenSTA under a one-instance top, its pins against the netlist's ports and its port timing against the port budgets; `scripts/lef_check.tcl`: the abstract's pins, supplies, obstructions and size |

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
