# csi_engine

csi_engine is the Type II CSI reconstructor and MU-MIMO pairing correlator of
one carrier of the baseband SoC. It stores up to 64 users' NR Type II CSI
reports (32 ports, four beams per polarization, rank 2, 13 subbands), answers
the scheduler's pairing queries with the squared correlation of two users'
reconstructed precoders, and streams each user's port weights to the precoder
weight generator. It is one flat hardened level in ASAP7 at 1.125 GHz, with 20
SRAM macros.

![placed cell density, base outline: the report-store array along the south edge, the north band and the east column](runs/place_base_density.png)

## Targets and results

Every figure names the run that gave it (records in `runs/`). The layout is
placed, not yet routed, so the design is **not signed off**: every check that
needs the routed database stands in `signoff/pending`.

| target | requirement | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps uncertainty | 888.888 ps, no negative slack | placed, ideal clocks: worst -28.8 ps (3.2% of the period), total -3,442 ps | run 4, commit 02cfe3a |
| query to result without contention | at most 30 cycles | 29 cycles | bench `test=latency` |
| pair interval x lanes | at most 33 | 11 x 3 = 33 | bench `test=workload` |
| cells | about 50,000 placed | 67,311 standard cells and 5,237 taps; 68,391 at synthesis (LANES = 3, the nearest of 3 and 4) | run 4; `runs/synth_lanes.rst` |
| SRAM macros | 20 | 20 | synthesis, `runs/synth_lanes.rst` |
| starting utilization, outline 1.6:1 | 46% | 46.0% at the floorplan, 46.2% placed (die 230.688 x 144.180 um) | run 4 |
| narrowed revision, east 8% removed | about 56% | 53.2% (die 212.220 x 144.180 um) | floorplan of commit 02cfe3a, `VARIANT=narrow` |
| SLVT share | at most 28% of cells | 21.9% of placed standard cells | run 4 |
| signal routing M1 to M7, M8 and M9 power | | M1 to M7 set; not routed yet | |
| static IR drop | within 3% per rail | not run yet | |
| setup and hold in both modes, SS and FF | no negative slack | not run yet (no clock tree) | |

The narrowed utilization is derived from the measured netlist, as the
specification says, and lies below the requirements' "about 56%" because the
removed strip was free area of 2,100 um2 or so.

The testbench passes its twelve runs (commit f67c735). Coverage is 100% of
lines and 99.3% of branches (CI path of commit 8b672cc, ten runs). The mutant
draw catches 30 of 30 and 19 of 20, with one known survivor that the design
review explains (mutant run on the bench of commit f67c735).

## Using it

The tools are those on the project's machine: OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, OpenROAD and KLayout, and the
sign-off command `signoff`, which the project needs for every check and which
is the project's sign-off. Only a `SIGNOFF PASS` from it is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check and vectors, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan check and its failing case, and `signoff run --early` on the placed database |
| `make model` | regenerates the bench's vectors in `tests/cases/` from the reference model and runs its self-check |
| `make sim` | the testbench through `signoff run --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow stages, for `VARIANT=base` (default) or `VARIANT=narrow` |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets (`scripts/check_floorplan.tcl`) |
| `make layout-picture` | the placed layout, density and routing-demand pictures |

Build results go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the three SRAM macros, with the LEF's pins |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate Python reference model and the vector generator |
| `tests/cases/` | vectors written by the model, and the floorplan check's bad case |
| `constraints/` | SDC by mode, clock and interface, in ps and fF |
| `flow/` | the ORFS configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
