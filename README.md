# csi_engine

csi_engine is the Type II CSI reconstructor and MU-MIMO pairing correlator of
one carrier of the baseband SoC. It stores up to 64 users' NR Type II CSI
reports (32 ports, four beams per polarization, rank 2, 13 subbands), answers
the scheduler's pairing queries with the squared correlation of two users'
reconstructed precoders, and streams each user's port weights to the precoder
weight generator. It is one flat hardened level in ASAP7 at 1.125 GHz, with 20
SRAM macros.

![routed layout of the base outline: the report-store array along the south edge, the north band and the east column](runs/release_base.png)

## Targets and results

Every figure names the run that gave it (records in `runs/`). Run 6 is
`make signoff` of commit 87d39b0 in a fresh clone, every stage rebuilt to GDS,
and its whole `signoff run` is recorded in `runs/signoff.csv`. The design is
**not signed off**: two checks have misses (setup at SS on 45 input endpoints,
and slew at FF on two nets), each listed with its figure in `signoff/pending`
and described in `runs/release_base.rst`.

| target | requirement | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps uncertainty | 888.888 ps, no negative slack | routed, propagated clocks: worst setup -29.4 ps on 45 of 15,108 endpoints (func, SS, all from `result_ready`), total -883.8 ps; met at TT and FF | run 6, sign-off |
| hold at SS and FF, both modes | no negative slack | met in both modes at every corner, worst +8.9 ps (FF) | run 6, sign-off |
| query to result without contention | at most 30 cycles | 29 cycles | bench `test=latency` |
| pair interval x lanes | at most 33 | 11 x 3 = 33 | bench `test=workload` |
| cells | about 50,000 placed | 76,042 placed cells after the tree and repair (sign-off count), 68,542 at synthesis (LANES = 3) | run 6 |
| SRAM macros | 20 | 20 | run 6 |
| starting utilization, outline 1.6:1 | 46% | 46.03% at the floorplan, 50.19% routed (die 230.688 x 144.180 um) | run 6, `scripts/cell_mix.tcl` |
| narrowed revision, east 8% removed | about 56% | 53.2% at the floorplan (die 212.220 x 144.180 um); not routed | floorplan of commit 02cfe3a, `VARIANT=narrow` |
| SLVT share | at most 28% of cells | 20.30% | run 6, `scripts/cell_mix.tcl` |
| signal routing M1 to M7, M8 and M9 power | | signal nets on M2 to M7 with no overflow, no router marker, no open or short | run 6, sign-off |
| static IR drop | within 3% per rail | VSS 2.18%, VDD 1.98% at 143.8 mW, feed points modelling bumps on M9 | run 6, sign-off |
| clock-pin slew | 60 ps (the SDC's limit, and the kit's at TT) | 50.0 ps worst at TT (sign-off); at SS 58.9 ps worst of 8,181 core_clk tree pins, none over (`make own-checks`) | run 6 |

The narrowed utilization is derived from the measured netlist, as the
specification says, and lies below the requirements' "about 56%" because the
removed strip was free area of 2,100 um2 or so.

The testbench passes its twelve runs on the RTL and, in the sign-off gatesim
check, on the synthesized and the final netlist of run 6. Coverage (in CI) and
the mutant draw (30 of 30, and 19 of 20 with one known survivor that the
design review explains) pass in the same run. The scan shift simulation passes
all eight chains of the final netlist, and no control output is unknown after
reset in the four-state run, on the RTL and the final netlist.

## RTL freeze

The RTL was frozen at commit 0569688, and from there an RTL change needs a
reason from a report, a review or a failing test. One change has been made
since, in commit 7fafd37, whose netlist is the one routed in run 6. The sign-off `rtl`
check of run 5 reported 56 registers of the AHB slave as different, because
synthesis had recoded its state machine to one-hot and the check pairs
registers by name. The state register now carries `fsm_encoding = "none"`,
which keeps the RTL's binary code and changes no function.

| frozen netlist, base outline | run 6 |
|---|---|
| standard cells at synthesis | 8,162 um2 (68,542 cells; 20,822 um2 with the 12,660 um2 of macros) |
| standard cells at the floorplan, scan flops swapped, taps included | 8,885 um2 (72,471 cells) |
| die for 46% at 1.6:1 | 230.688 x 144.180 um, core 228.528 x 139.860 um (46.04%) |

## Known weaknesses

- The AHB address capture has no reset, by design. If the fabric ties `hready`
  to `hreadyout`, about one power-up in 500 can serve a transfer that was
  never made (a random held state and capture register), found by reasoning and
  not yet mended. A fabric-side `hready` that is reset avoids it.
- The tree and global-route steps of run 6 inserted 8,210 hold buffers, most
  of them on scan paths. The chains are ordered by place only, so a chain runs
  across clock-gate branches. In a probe on run 5's global placement, chains
  grouped by clock gate within each band cut the tree step's hold buffers from
  7,446 to 5,890, for 15% more chain wire; that change is not yet in the flow.
- The result port's registers that take `result_ready` are clocked about
  40 ps before the mean of the port registers, which is where run 6 misses
  setup. An ECO on the routed database is not yet a stage of the flow. A probe
  of one on run 5's database showed that its incremental detailed route
  reloads every net's guides, and so costs about as much time and memory as a
  full route.
- The IR check counts each macro's Liberty power (about 3.2 mW at the workload)
  and adds the specification's 3 mW or 2 mW to it, so its drop is pessimistic.
- The clock gates sit about 220 ps ahead of their flops in the tree, so every
  enable path loses that time.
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
| `make signoff` | every stage to GDS, then the whole `signoff run`, then the project's own checks below on the same final database; it fails if any of them fails |
| `make model` | regenerates the bench's vectors in `tests/cases/` from the reference model and runs its self-check |
| `make sim` | the testbench through `signoff run --only lock,design,bench` |
| `make synth` ... `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow stages, for `VARIANT=base` (default) or `VARIANT=narrow` |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets (`scripts/check_floorplan.tcl`) |
| `make bumps` | regenerates the IR feed points from the floorplan and compares them with `signoff/csi_engine.bumps-base.toml` |
| `make layout-picture` | the placed layout, density and routing-demand pictures |
| `make views` | the hand-off views of the outline from its final database into `build/views/`: GDS, abstract LEF, Liberty of the functional mode at SS, TT and FF, netlist, SPEF and the SDC of each mode (`doc/integration.rst`) |

The project's own checks cover what the sign-off command does not measure.
Each has a `-bad` target that builds a damaged input and requires the check
to fail on it, naming the fault.

| target | check |
|---|---|
| `own-checks` | `scripts/clock_report.tcl` in both modes at SS, FF and TT: insertion delay and skew at the port registers, the SRAM clock advance, clock-pin slew at every pin of the trees against the SDC's 60 ps clock-path limit, and hold on every SRAM input pin; `scripts/cell_mix.tcl`: the SLVT share (at most 28%) and utilization as the plan defines it |
| `scan-shift` | Icarus shift simulation of the final netlist through all eight chains, with the chain order written by the stitching hook |
| `reset-x` | four-state Icarus run, RTL and final netlist: no control output is unknown after both resets at their minimum length |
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
| `runs/` | the table of runs and a record of each run that decided something |
