=================================
First synthesis: choice of LANES
=================================

The first synthesis of the full RTL was run with the flow's own settings
(``make synth``: hierarchical Yosys, slow corner, LVT, RVT and SLVT cells, no
adder map) at commit f4518de, once as committed (LANES = 3) and once with
``LANES = 4`` in a copy of ``rtl/csi_pkg.sv``. The counts are taken from
``1_2_yosys.v`` and include the 20 macros.

=======  ==========  ==================  ======  ======  ======  ==========
LANES    cells       area (um2, macros)  LVT     RVT     SLVT    SLVT share
=======  ==========  ==================  ======  ======  ======  ==========
3        68,391      20,799              10,675  38,924  18,772  27.4%
4        75,802      21,678              11,068  45,013  19,701  26.0%
=======  ==========  ==================  ======  ======  ======  ==========

Both counts lie above the planned 50,000 cells, and three lanes lie nearest to
it, so LANES stays at 3. Three lanes also meet the bounds: the bench measures a
pair interval of 11 cycles (11 x 3 = 33) and a query latency of 29 cycles. The
fourth lane would add about 7,400 cells for throughput that the requirements
do not ask for.

The counts lie well above the estimate because every multiply stage was split
so that it holds one product per output (see the specification, Pipeline and
the two bounds), and Yosys maps each product with its own partial-product
array. Both counts are within the sign-off ceiling of 1.5 times the planned
100,000 cells.

The SLVT share at synthesis is already close to the limit of 28%. Placement
and timing repair add buffers, so the share is watched at every later stage.

Not run: placement of the four-lane netlist. The choice rests on the
synthesized counts and on the three-lane placement.
