=================================
Placement rounds at 888.888 ps
=================================

The full-size netlist (three lanes) was placed on the designed floorplan with
the mission clock from the first run. Each round below read the worst paths
and the layout picture of the one before.

Round 1: a crossing bound caught the scan enable
================================================

Global placement read a worst slack of -825.9 ps::

  Startpoint: scan_en (input port clocked by hclk)
  Endpoint: u_report_store/g_channel[0].data1[17]$_DFF_P_
  1250.00 1250.00 v input external delay
                  888.89  888.89   max_delay
                               -825.92   slack (VIOLATED)

``scan_en`` had been given its input delay against hclk, so the clock-to-clock
bound of the register handshake (one core_clk period) also bound it into every
core flop. ``scan_en`` and ``test_mode`` now take their budget against each
clock that they reach (``constraints/test_controls.sdc``).

Round 2: result_ready through five cells
========================================

Detailed placement read -145.3 ps, and the path was the north result port::

  580.00  580.00 ^ input external delay
   79.12  659.12 ^ result_ready (in)
   69.78  728.90 ^ input173/Y (BUFx2_ASAP7_75t_L)
   43.65  787.86 v u_result_buffer/_2019_/Y (NOR2x1_ASAP7_75t_R)
   36.39  824.32 v u_result_buffer/place12306/Y (BUFx6f_ASAP7_75t_L)
   63.58  908.87 v u_result_buffer/_2354_/Y (OR3x1_ASAP7_75t_R)
   47.99  956.90 ^ u_result_buffer/_3070_/Y (XNOR2x2_ASAP7_75t_R)
   29.77  986.69 ^ u_result_buffer/_3071_/Y (AND2x2_ASAP7_75t_R)
              -153.65   slack (VIOLATED)

The RTL already selected between two prepared next states, but synthesis
merged the select into the skid buffer's index adder. The result register and
the skid read state now sit in a module of their own (``result_port``), which
the hierarchical synthesis keeps, so the pin drives only the select of a 2:1
stage (commit d8f8648).

Round 3: the CI path of commit 8b672cc
======================================

The whole CI path (synthesis, floorplan, placement, floorplan check) ran in a
fresh clone. In the functional mode the worst slack is -58.1 ps and the total
-2,304 ps. The two groups of failing endpoints are::

  u_eigen_synthesizer/lookup_rotation[5]   -58.13
  u_result_buffer/u_result_port/result_data[31]   -50.93

The result port is down to one level after the pin, but the pin's input
buffer is placed far from the pin::

  580.0  580.0 ^ input external delay
  126.3  706.3 ^ result_ready (in)           25.5 fF of wire to the buffer
   59.8  766.1 ^ input173/Y (BUFx2_ASAP7_75t_L)
   56.1  822.2 ^ place14859/Y (BUFx5_ASAP7_75t_L)   fanout 32
   47.2  869.4 ^ u_result_buffer/u_result_port/_235_/Y (AND2x2_ASAP7_75t_R)
   14.9  884.4 ^ u_result_buffer/u_result_port/_236_/Y (AO21x1_ASAP7_75t_SL)
               -50.9   slack (VIOLATED)

The synthesizer's path ran from its step counter through the beam select, the
two small products of the phase index and the 16-entry phase table in one
cycle. The phase index is now registered in the cycle that moves to its step
(commit 0569688); the bench checks every weight word against the model.

Figures of this run: 67,140 placed standard cells and 5,263 taps (72,403 in
all, against the planned 50,000), 20.8% of the cells SLVT, die 232.4 x
145.3 um, band density 46.7%. The floorplan check failed once, rightly: the
floorplan utilization was 44.92% against 46%, because the outline had
reserved 335 um2 for taps where the rows hold about 157 um2. The outline now
counts the taps from the rows (commit 02cfe3a).

Round 4: commit 02cfe3a
=======================

The CI path of commit 02cfe3a ran in a fresh clone: synthesis, floorplan,
placement, the floorplan check (passed, and failed on its damaged copy as it
must) and ``signoff run --early`` on the placed database. In the functional
mode the worst slack is -28.8 ps, 3.2% of the period and within the aim of
about 5% (-45 ps), and the total is -3,442 ps. Both round-3 groups are gone
from the top of the list::

  u_report_store/g_bank[6].enable1        -28.83
  u_report_store/g_bank[6].address1[2]    -24.99
  u_eigen_synthesizer/beam_wait           -24.45
  g_lane[2].u_lane/term_ri[23]            -22.17

The worst endpoints are now the report store's address and enable flops of
the far banks, fed in the decode cycle from the query front end under the
north pins. They have the whole height of the band to cross, which the
specification's pipeline allows for by registering the addresses next to the
macros; the next step is to look at the decode logic ahead of that wire.

=====================================  ==========  ==========
figure                                 round 3     round 4
=====================================  ==========  ==========
worst slack, functional mode (ps)      -58.1       -28.8
total negative slack (ps)              -2,304      -3,442
placed standard cells                  67,140      67,311
taps                                   5,263       5,237
SLVT share of standard cells           20.8%       21.9%
floorplan utilization                  44.92%      46.04%
placed utilization                     45.04%      46.24%
band density                           46.7%       48.4%
die width x height (um)                232 x 145   231 x 144
=====================================  ==========  ==========

The narrowed outline of the same commit (``make floorplan VARIANT=narrow``)
gives a die of 212.220 x 144.180 um, 92% of the base width, at 53.2%
utilization, against the requirements' "about 56%". The base outline's east
8% holds only free area and east pins, so removing it raises utilization by
the removed free area alone.

The committed pictures are ``place_base.png`` (the placed layout),
``place_base_density.png`` and ``place_base_demand.png`` (cell density and
estimated routing demand), all of round 4. The layout picture shows the cells
as one white mass at this scale, so the density map is the one to read.

What is still open
==================

* The input buffer of ``result_ready`` must be placed at its pin; round 3
  leaves 126 ps in the wire before it.
* Hold, the clock tree, routing and overflow are not reached yet.
* Not run: the four-lane netlist's placement, and placement at the fast
  corner as a separate report.
