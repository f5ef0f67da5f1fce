# csi_engine

csi_engine is the Type II CSI reconstructor and MU-MIMO pairing correlator of
one carrier of the baseband SoC. It stores up to 64 users' NR Type II CSI
reports (32 ports, four beams per polarization, rank 2, 13 subbands), answers
the scheduler's pairing queries with the squared correlation of two users'
reconstructed precoders, and streams each user's port weights to the precoder
weight generator. It is one flat hardened level in ASAP7 at 1.125 GHz, with 20
SRAM macros.

![routed layout of the base outline: the report-store array along the south edge, the north band and the east column](runs/closure_base.png)

The picture is the base outline as run 7 routed it, before the ECO stage. The narrowed revision has been
placed and globally routed (run 7n) but not detail-routed, so it has no
routed picture yet.

## Targets and results

Every figure names the run that gave it (records in `runs/`, table in
`runs/runs.rst`). Run 7 is the flow of commit 311dc41 from synthesis to GDS
in the working checkout with an empty build folder, on 8 threads, with the
whole `signoff run` on its routed database; `runs/closure_base.rst` is its
record. Run 7n is the narrowed revision from run 7's synthesis, through
global routing. Neither revision is **signed off**. Run 7's sign-off fails on
setup at SS on 6 input endpoints (-16.6 ps), hold on one scan input
(-12.0 ps), slew at SS on six pins of one report-store net, and one scan
input port without a buffer; each is listed with its figure in
`signoff/pending`. Run 6 (commit 87d39b0, `runs/release_base.rst`) remains
the last `make signoff` from a clean clone, and `runs/signoff.csv` holds its
figures.

| target | requirement | base: measured | run | narrowed: measured | run |
|---|---|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps uncertainty | 888.888 ps, no negative slack | worst setup -16.6 ps on 6 of 15,112 endpoints (func, SS, all from `result_ready`), total -29.5 ps; +42.8 ps at TT and +79.1 ps at FF | run 7, sign-off | -97.6 ps at global route (flow estimate, 38 endpoints, the result port) | run 7n |
| hold at SS and FF, both modes | no negative slack | -12.0 ps at SS, -4.2 ps at FF on one path (`scan_in[6]` to its first flop), every other endpoint met | run 7, sign-off | not routed | |
| query to result without contention | at most 30 cycles | 29 cycles | bench `test=latency` | same netlist | |
| pair interval x lanes | at most 33 | 11 x 3 = 33 | bench `test=workload` | same netlist | |
| cells | about 50,000 placed | 75,316 placed cells (sign-off count), 68,846 at synthesis (LANES = 3) | run 7 | 74,420 at global route | run 7n |
| SRAM macros | 20 | 20 | run 7 | 20 | run 7n |
| starting utilization, outline 1.6:1 | 46% | 46.19% at the floorplan, 50.14% routed (die 230.688 x 144.180 um) | run 7, `scripts/cell_mix.tcl` | | |
| narrowed revision, east 8% removed | about 56% | | | 53.3% at the floorplan (die 212.220 x 144.180 um) | run 7n, `flow/outline.tcl` |
| SLVT share | at most 28% of cells | 20.93% | run 7, `scripts/cell_mix.tcl` | not routed | |
| signal routing M1 to M7, M8 and M9 power | | signal nets on M2 to M7 with no overflow, no router marker, no open or short | run 7, sign-off | no global-route overflow | run 7n |
| static IR drop | within 3% per rail | VSS 2.04%, VDD 2.58% at 144.6 mW, feed points modelling bumps on M9 | run 7, sign-off | not routed | |
| clock-pin slew | 60 ps (the SDC's limit, and the kit's at TT) | 49.1 ps worst at TT (sign-off); at SS 55.8 ps worst (`make own-checks`) | run 7 | not routed | |
| hold buffers | | 1,866 (857 scan, 976 functional, 32 SRAM, 1 scan enable) against 8,210 in run 6 | run 7, `scripts/hold_buffers.tcl` | 1,597 at global route | run 7n |

The narrowed utilization is derived from the measured netlist, as the
specification says, and lies below the requirements' "about 56%" because the
removed strip was free area of 2,100 um2 or so.

The testbench passes its runs on the RTL and, in the sign-off gatesim check,
on the synthesized and the final netlist of run 7. Coverage (100% of lines
and branches) and the mutant draw pass in the same run. On run 7's routed
database the scan shift simulation passes all eight chains, no control
output is unknown after reset in the four-state run, and the AHB power-up
runs pass 12,000 seeds with `hready` tied to `hreadyout`.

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
Run 7 routes the netlist of commit 80e366a.

| frozen netlist, base outline | run 7 |
|---|---|
| standard cells at synthesis | 8,191 um2 (68,866 cells; 20,852 um2 with the 12,660 um2 of macros) |
| standard cells at the floorplan, scan flops swapped, taps included | 8,918 um2 (8,760 um2 of cells and 158 um2 of taps, the outline script's count) |
| die for 46% at 1.6:1 | 230.688 x 144.180 um, core 228.528 x 139.860 um (46.19%) |

## Known weaknesses

- Run 7 misses setup at SS from `result_ready` into the result port by
  16.6 ps. The port's registers now sit under their pins, but its select
  gates do not, and the repair's buffer tree for `result_ready` runs through
  the result buffer's loads in the east column first. The narrowed revision
  misses the same paths by 97.6 ps at global route.
- One scan input (`scan_in[6]`) drives its first flop with no buffer, and that
  path misses hold by 12.0 ps at SS. A report-store net of 135 um driven by a
  flop reaches 360 ps of slew at SS. Both came after the estimate had passed
  them. The flow now repairs slew to 20% under each limit, and the ECO stage
  plans a repeater on each slew miss; neither change has been run yet.
- The ECO stage's incremental detailed route reroutes the whole block. On
  run 6's database its pin access took 19 minutes and its first pass 63
  minutes and 22 GB on 3 threads. On run 7's database (one delay cell and four
  repeaters) pin access took 18 minutes and the first pass 33 minutes and
  23 GB on 8 threads, ending with 145 markers; the session ended before its
  later passes, so the stage has not yet given a routed, signed-off result.
- The ECO plan of run 7 gave the one scan-input hold miss two delay cells,
  one from each mode's plan. The plan now skips a pin that an earlier mode
  has planned.
- The IR check counts each macro's Liberty power (about 3.2 mW at the workload)
  and adds the specification's 3 mW or 2 mW to it, so its drop is pessimistic.
- The clock gates' clock pins sit 150 to 200 ps ahead of their registers, so
  every enable path loses that time; in run 7 the tightest enable paths keep
  21.2 ps of setup slack (the synthesizer's multiply gate) and 31.6 ps.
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
| `make eco` | shows the ECO record of the detailed-route stage (`flow/eco.tcl`): the routed database is extracted, each mode is planned in a session of its own (delay cells on hold misses, hold buffers off setup misses, a repeater on the load pin of a slow wire, a repeater on each net with a slew miss), and the edits are applied and routed again in the router's own session; without a planned edit the database is kept |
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
