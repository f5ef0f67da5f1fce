# csi_engine

csi_engine is the Type II CSI reconstructor and MU-MIMO pairing correlator of
one carrier of the baseband SoC. It stores up to 64 users' NR Type II CSI
reports (32 ports, four beams per polarization, rank 2, 13 subbands), answers
the scheduler's pairing queries with the squared correlation of two users'
reconstructed precoders, and streams each user's port weights to the precoder
weight generator. It is one flat hardened level in ASAP7 at 1.125 GHz, with 20
SRAM macros.

![placed layout](runs/place_base.png)

## Targets and results

Every figure names the run that gave it. The layout is placed, not yet routed,
so the design is **not signed off**; what is open stands in `signoff/pending`.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 1.125 GHz (888.888 ps) at SS, 5% OCV | FILL_TIMING | FILL_TIMING_RUN |
| query to result | at most 30 cycles | 29 cycles | bench `test=latency` |
| pair interval x lanes | at most 33 | 11 x 3 = 33 | bench `test=workload` |
| cells | about 50,000 placed | FILL_CELLS | FILL_CELLS_RUN |
| SRAM macros | 20 | 20 | synthesis |
| starting utilization | 46%, outline 1.6:1 | FILL_UTIL | FILL_UTIL_RUN |
| narrowed revision | about 56% | FILL_NARROW | FILL_NARROW_RUN |
| SLVT share | at most 28% of cells | FILL_SLVT | FILL_SLVT_RUN |
| static IR drop | within 3% per rail | not run yet | |
| setup and hold, both modes | SS and FF | not run yet (no routed database) | |

## Using it

The tools are those on the project's machine: OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, OpenROAD and KLayout, and the
sign-off command `signoff`, which the project needs for every check and which
is the project's sign-off. Only a `SIGNOFF PASS` from it is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make model` | regenerates the bench's vectors in `tests/cases/` from the reference model and runs its self-check |
| `make sim` | the testbench through `signoff run --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow stages, for `VARIANT=base` (default) or `VARIANT=narrow` |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets |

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
