# csi_engine

csi_engine is the Type II CSI reconstructor and MU-MIMO pairing correlator of
one carrier of the baseband SoC. It stores up to 64 users' NR Type II CSI
reports (32 ports, four beams per polarization, rank 2, 13 subbands), answers
the scheduler's pairing queries with the squared correlation of two users'
reconstructed precoders, and streams each user's port weights to the precoder
weight generator. It is one flat hardened level in ASAP7 at 1.125 GHz, with 20
SRAM macros.

| base outline, run 8 | narrowed outline |
|---|---|
| ![routed layout of the base outline: the report-store array along the south edge, the north band and the east column](runs/layout_base.png) | ![routed layout of the narrowed outline, the east column narrowed](runs/layout_narrow.png) |

The base outline (230.688 x 144.180 um) is **signed off**: the whole
`signoff run` of run 8's final database gives SIGNOFF PASS at commit
fde2380, and every own check passes on it. The narrowed outline
(212.220 x 144.180 um), run 8n from the same synthesis, gives SIGNOFF PASS
at commit a91aa7f, but one own check fails on it: the clock of one SRAM
(`u_report_store/g_bank[5].u_copy1`) arrives 5.8 ps after the mean of its
input registers at SS, where the specification holds the lead at zero or
more. So the narrowed outline is not released, and neither revision is yet
in a release.

## Targets and results

Every figure names the run that gave it (records in `runs/`, table in
`runs/runs.rst`). Run 8 is `make signoff` of commit 19243f2 in a fresh clone
with an empty build folder, on 12 threads, for the base outline; it passed
every sign-off item and failed only on pending rows that named nothing that
still failed. Those rows were removed and run 8's figures recorded in
`runs/signoff.csv`, and the sign-off of the same database at commit fde2380
passed (`runs/closure_base.rst`). Between the two commits the flow changed
only in comments, make targets and the ECO plan's rule for sharing a
repeater, which gives run 8's routed database the same plan. The later move
of the ECO's extraction into a session of its own (commit 00a4eca) should
leave an ECO with edits, such as run 8's, as it was, since the SPEF is the
same and the router's second pass draws its patches anew; no run has
checked that yet. Run 8n is the narrowed outline of
commit 19243f2 from the same synthesis, in a clone of its own; its routed
database lost the router's patch wires in the ECO stage, which commit
00a4eca mends, and it was signed off from the database saved before that
loss (`runs/closure_base.rst`). The pin comparison of the two routed
databases passes (`runs/pin_compare.txt`).

| target | requirement | base: measured | run | narrowed: measured | run |
|---|---|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps uncertainty | 888.888 ps, no negative slack | worst setup +1.6 ps (func, SS, a lane's `term_ii` path); +101.9 ps at TT and +139.6 ps at FF; outputs +7.7 ps at SS | run 8, sign-off | +3.5 ps (func, SS); +95.2 ps at TT and +143.2 ps at FF; outputs +5.6 ps at SS | run 8n, sign-off |
| hold at SS and FF, both modes | no negative slack | +1.9 ps worst (FF), +17.4 ps at SS | run 8, sign-off | +5.7 ps worst (FF), +19.4 ps at SS | run 8n, sign-off |
| query to result without contention | at most 30 cycles | 29 cycles | bench `test=latency` | same netlist | |
| pair interval x lanes | at most 33 | 11 x 3 = 33 | bench `test=workload` | same netlist | |
| cells | about 50,000 placed | 72,581 placed standard cells (taps, fill and decap left out), 68,846 at synthesis (LANES = 3) | run 8 | 71,586 placed standard cells (taps, fill and decap left out) | run 8n |
| SRAM macros | 20 | 20 | run 8 | 20 | run 8n |
| starting utilization, outline 1.6:1 | 46% | 46.2% at the floorplan (die 230.688 x 144.180 um), 49.06% routed | run 8, `flow/outline.tcl`, `scripts/cell_mix.tcl` | | |
| narrowed revision, east 8% removed | about 56% | | | 53.3% at the floorplan (die 212.220 x 144.180 um) | run 8n, `flow/outline.tcl`; 56.09% routed (`scripts/cell_mix.tcl`) |
| SLVT share | at most 28% of cells | 21.74% | run 8, `scripts/cell_mix.tcl` | 22.02% | run 8n |
| signal routing M1 to M7, M8 and M9 power | | signal nets on M2 to M7, no global-route overflow, no router marker, no open or short | run 8, sign-off | no global-route overflow, no router marker, no open or short | run 8n, sign-off |
| static IR drop | within 3% per rail | VSS 2.35%, VDD 1.75% at 144.4 mW, feed points modelling bumps on M9 | run 8, sign-off | VSS 2.10%, VDD 1.97% at 144.4 mW | run 8n, sign-off |
| clock-pin slew | 60 ps (the SDC's limit, and the kit's at TT) | 43.4 ps worst at TT (sign-off); 51.8 ps worst at SS (`make own-checks`) | run 8 | 52.8 ps at TT (sign-off); 58.5 ps at SS (`make own-checks`) | run 8n |
| hold buffers | | 1,808 (778 scan, 991 functional, 38 SRAM, 1 scan enable) against 8,210 in run 6 | run 8, `scripts/hold_buffers.tcl` | 1,838 (837 scan, 924 functional, 77 SRAM) | run 8n, `scripts/hold_buffers.tcl` |

The narrowed utilization is derived from the measured netlist, as the
specification says, and lies below the requirements' "about 56%" because the
removed strip was free area of 2,100 um2 or so.

The testbench passes its runs on the RTL and, in the sign-off gatesim check,
on the synthesized and the final netlist of run 8. Coverage (100% of lines
and branches) and the mutant draw pass in the same run. On run 8's routed
database the scan shift simulation passes all eight chains, no control
output is unknown after reset in the four-state run, the AHB power-up runs
pass 12,000 seeds with `hready` tied to `hreadyout`, and the hand-off views
build and pass their checks.

## Release

Release 1.0 is not yet marked. It needs one `make signoff` of both
revisions from a clean checkout at the release commit, and
`signoff run ... --release` on each. `make signoff` in its present form,
with both revisions side by side, has not yet been run as a whole: run 8
and run 8n each ran their revision's part of it in a clone of their own.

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
Runs 7 and 8 route the netlist of commit 80e366a.

| frozen netlist, base outline | run 8 |
|---|---|
| standard cells at synthesis | 8,191 um2 (68,866 cells in the synthesis report, 68,846 in the sign-off count; 20,852 um2 with the 12,660 um2 of macros) |
| standard cells at the floorplan, scan flops swapped, taps included | 8,918 um2 (8,760 um2 of cells and 158 um2 of taps, the outline script's count) |
| die for 46% at 1.6:1 | 230.688 x 144.180 um, core 228.528 x 139.860 um (46.19%) |

## Known weaknesses

- The narrowed outline fails the own SRAM clock advance check on one macro
  (`u_report_store/g_bank[5].u_copy1` clocked 5.8 ps after the mean of its
  input registers at SS, 3.0 ps at FF); hold at its inputs is met (+7.4 ps
  worst SRAM input at FF). Its margins at sign-off are thin too: setup
  +3.5 ps, hold +5.7 ps.
- The base outline's margins at sign-off are thin: setup +1.6 ps at SS, hold
  +1.9 ps at FF, and slew 313.1 ps at SS against the Liberty's 320 ps (run 8).
  The ECO plan aims 5 ps past zero in its own timing of the routed database,
  which left +1.6 ps at sign-off.
- The ECO's second routing pass, in the router's own session, reroutes the
  whole block: 30 minutes on 12 threads for two repeaters in run 8, at a peak
  of 27.4 GB. Two detailed routes at once need more memory than the machine
  has, so `make signoff` routes the two revisions one after the other.
- A setup repeater of the ECO helps only the paths through its one load pin,
  and the plan has no second round: a routed database whose misses it cannot
  mend in one round fails sign-off.
- The IR check counts each macro's Liberty power (about 3.2 mW at the workload)
  and adds the specification's 3 mW or 2 mW to it, so its drop is pessimistic.
- The clock gates' clock pins sit 50 to 150 ps ahead of the register mean at
  SS, so every enable path loses that time. In run 8 the tightest enable
  paths keep +25.7 ps (the synthesizer's control gate) and +30.0 ps (the
  unpacker's), so the lead limits nothing.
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
