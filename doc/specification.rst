====================================================
csi_engine: Type II CSI reconstructor and correlator
====================================================

csi_engine stores up to 64 users' NR Type II CSI reports and answers pairing
queries from the MU-MIMO scheduler. A query names two users, a layer of each and
a subband, and the block returns the squared magnitude of the correlation
between the two reconstructed precoders. In the background the block rebuilds
each user's port-domain precoder and streams the port weights east to the
precoder weight generator. It is one flat hardened level in ASAP7, clocked at
1.125 GHz.

Every port, register and word format is given in the interface notes
(*csi_engine interface*). This document gives the function, the timing and the
physical plan.

Codebook
========

The codebook is fixed:

* 32 ports, (N1, N2) = (4, 4) in each of two polarizations, O1 = O2 = 4.
* L = 4 beams in each polarization, taken from one rotation (q1, q2) of the
  oversampled grid. Beam b has orthogonal indices (n1, n2) in 0..3 and grid
  indices m1 = 4 n1 + q1 and m2 = 4 n2 + q2, both in 0..15.
* Rank 1 or 2, 13 subbands, 8-PSK phases.

The field layout follows 3GPP TS 38.214, section 5.2.2.2.3 (Type II
codebook), and TS 38.212, section 6.3.2.1.2 (CSI part 2). The port word
carries the beam indices explicitly, not as the combinatorial index, and it
carries the subband amplitude and phase of every coefficient.

Coefficient k of a layer (0..7) belongs to polarization p = k / 4 and beam
b = k mod 4.

Arithmetic
==========

All figures below are exact integer arithmetic. The Python reference model
(``model/csi_model.py``) is the normative statement, and this section is its
summary.

Dequantizer
-----------

A stored coefficient code has a wideband amplitude w (0..7), a subband
amplitude s (0 or 1) and a phase c (0..7). Its amplitude is

  a = A_w(w) * A_s(s), with A_w(w) = 2^(-(7 - w)/2) for w > 0, A_w(0) = 0,
  A_s(1) = 1 and A_s(0) = 2^(-1/2),

and its value is the pair of signed 8-bit integers

  I = round(127 a cos(pi c / 4)),  Q = round(127 a sin(pi c / 4)),

where round() takes halves away from zero, computed exactly (for example
(w, s, c) = (6, 0, 0) gives exactly 63.5, so 64). The strongest coefficient of
a layer is stored with w = 7, s = 1 and c = 0, so it dequantizes to (127, 0).

Beam overlap
------------

Both dimensions use the same 16-entry table of signed 8-bit pairs

  g(d) = round(127 * (1/4) * sum over n = 0..3 of exp(j 2 pi n d / 16)), d = 0..15,

read once for each dimension by the index difference, d1 = (m1_B - m1_A) mod 16
and d2 = (m2_B - m2_A) mod 16. The overlap of beam bA of user A with beam bB of
user B is

  P = g(d1) * g(d2)                    (complex, 17-bit parts)
  G = ((P.re + 64) >>> 7, (P.im + 64) >>> 7)   (signed 8-bit parts)

The 16 overlaps serve both polarizations, since cross-polarization pairs are
zero. An overlap of 1 comes out as G = (126, 0).

Correlation
-----------

Beam pair j (0..31) is polarization p = j[4], beam bA = j[3:2] of user A and
beam bB = j[1:0] of user B. With a = coefficient 4p + bA of user A and
b = coefficient 4p + bB of user B, its term is

  X = conj(a) * G        X.re = a.re G.re + a.im G.im,  X.im = a.re G.im - a.im G.re   (17 bits)
  T = X * b              T.re = X.re b.re - X.im b.im,  T.im = X.re b.im + X.im b.re   (26 bits)

and the sum S of the 32 terms is held in 31-bit signed parts. Lane l takes the
pairs j = LANES t + l for t = 0, 1, ... and keeps its own 31-bit running sum,
which is loaded with its first term and added to in every later cycle; the lane
combiner adds the lanes' sums. No part can overflow, because each part of T is below
2^24 in magnitude.

Result
------

The power is M = S.re^2 + S.im^2, an unsigned integer. The datapath keeps
the parts of S below 2^26 in magnitude, so M is below 2^53 and the exponent at most 38. It is sent
as a 16-bit mantissa and a 6-bit exponent:

* M < 2^16: exponent 0, mantissa M.
* otherwise: exponent e = floor(log2 M) - 15, mantissa M >> e (truncated).

A result whose status is not zero has mantissa and exponent zero.

Port weights
------------

For port (p, i1, i2), numbered 16 p + 4 i1 + i2, the weight of a layer and
subband is

  W = sum over b = 0..3 of c(4p + b) * h((i1 m1_b + i2 m2_b) mod 16)
  h(k) = (round(127 cos(2 pi k / 16)), round(127 sin(2 pi k / 16)))

formed as four complex multiply-accumulates in 18-bit signed parts, and sent
as W >>> 2 (floor) in 16-bit signed parts.

Data flow
=========

Normal operation
----------------

* The report unpacker takes 64-bit words on the west port. A report begins
  with a word flagged ``report_first`` and ends with a word flagged
  ``report_last``. It writes one beam-index word for each user and layer and one
  report-store word for each user, layer and subband.
* A query is captured at the north pins, decoded in the next cycle, and reads
  the beam-index table and the report store for both users at once, copy 0 for
  user A and copy 1 for user B.
* The dequantizer turns the 16 codes of the two store words into complex
  values. The overlap kernel forms the 16 overlaps from the two users' beam
  indices and issues LANES beam pairs a cycle to the correlator lanes.
* The lane combiner adds the lanes' sums, squares the magnitude and formats the
  result word.
* Results leave on the north result port in query order. A result goes straight
  to the result register when the result buffer holds nothing, words in flight
  included. Otherwise it waits in the result buffer.
* The eigenvector synthesizer rebuilds every user whose report has completed,
  and streams the port weights east.

Report state and atomic updates
-------------------------------

Each user has three state flops: ``valid``, ``updating`` and ``rank2``.

* The header of a report sets ``updating`` and clears ``valid`` of its user. Both
  take effect before the first write of that report reaches either table.
* ``valid`` is set, and ``updating`` cleared, only when the last write of the
  report has been performed in both copies of both tables. The completion is
  signalled from the end of the write pipeline, not from the parser.
* A truncated or malformed report leaves its user with ``valid`` and
  ``updating`` both clear, and counts an error. Words that were already written
  stay in the tables but are never read for a query, because the user is
  invalid.
* A query that names a user that is not ``valid``, or that is ``updating``, is
  answered with status *stale* and a zero magnitude. The state is sampled in the
  decode cycle, one cycle before the table read. The result still passes through
  the pipeline, so every result keeps the fixed latency and query order.

A query is decoded in the cycle after the edge that accepts it, so a query
accepted at or after the edge that changes the state sees the change. Counted
in ``core_clk`` edges from the edge W that transfers a word on the west port:

* A header changes its user's state at W + 2, or up to two edges later while it
  waits in the unpacker's two-word input buffer behind the word ahead. A header
  of a user whose previous report has not yet completed waits for that
  completion and changes the state two edges after the edge that sets
  ``valid``, so a query accepted several edges after the header can still read
  the previous report. A header that waits in the input buffer behind such a
  waiting header changes its own user's state one edge after that header
  does, even where that is later than W + 4.
* The last word of a report sets ``valid`` at W + 4 in a rank-1 report and at
  W + 5 in a rank-2 report, whose last word takes two cycles. A wait behind the
  word ahead adds one edge, and so does each cycle in which a write of the
  report waits for a query read.
* A discarded word is counted at W + 2, or up to two edges later behind the
  word ahead. Behind a header that waits for a completion, it is counted one
  edge after that header changes its user's state.

Report framing and errors
-------------------------

The word layout is given in the interface notes. The unpacker is idle after a
core reset and between reports, and in that state it discards every word that
lacks ``report_first`` and counts it. A word with ``report_first`` always starts a
new report. The unpacker therefore never discards a complete report after a
reset, and the UCI decoder needs no notice of the reset.

A report is malformed when its header type is wrong, a reserved bit is set,
two of its beams have the same (n1, n2), or a layer-1 field of a rank-1 report
is not zero, or when ``report_last`` is missing from the last subband word. A
report is truncated when ``report_last`` arrives early or a new ``report_first``
arrives before the report is complete. In every error case the user is left
invalid. In the case of an early ``report_first`` that word starts the next
report. After ``report_last`` is missing, the unpacker discards words until the
next ``report_first``.

The length of a report follows from the rank bit of its header, even when
the type is wrong, and the user is always header bits [5:0]. In detail:

* A report ends at its ``report_last``, at the word before the next
  ``report_first``, or at its last subband word, whichever comes first. Its
  words are never counted as discarded.
* A malformed field marks the report but does not end it. Each bad report
  raises exactly one error event, and malformed takes precedence over
  truncated.
* A header that also carries ``report_last`` is a truncated report of one word.
* After a missing ``report_last`` every word without ``report_first`` is
  discarded and counted, including a word with ``report_last``.
* Layer-1 fields are checked only in bits [63:32] of the subband words.
* Bit 7 of a stored coefficient byte is ignored by the dequantizer.

The strongest coefficient of each layer is stored in the report store as
(w, s, c) = (7, 1, 0), whatever amplitude and phase the word carries for it.
The beam-index word keeps the wideband amplitudes as received.

Table access rules
------------------

Both tables are single-port SRAMs, with two copies written alike.

* A query read has priority in both tables. A query reads both copies of the
  beam-index table and one macro in each copy of the report store.
* A write goes to both copies of a bank (or both beam-index macros) in the same
  cycle. It is performed only in a cycle in which no query reads either copy
  of that bank, or of the beam-index table. Otherwise it waits, the write
  pipeline stalls and finally ``report_ready`` falls. No write is lost.
* The synthesizer reads copy 1 only, and only in a cycle in which neither a
  query read nor a write uses that macro.

A query occupies the tables for one cycle in every ceil(32 / LANES), so a
stalled write waits at most one cycle.

Eigenvector synthesizer
-----------------------

The synthesizer keeps a pending flag for each user, set when a report for the
user completes. It starts the next pending user in round-robin order after the
last one started, from user 0 after a core reset, provided that the user is
valid and not updating, and clears the flag. For each layer of the user (one or
two), each subband 0..12 and each port 0..31 it sends one weight word. While
``weight_ready`` stays high the words of one rebuild leave exactly four cycles
apart, also while queries and writes contend for the tables, because each
report-store word is fetched while the one before it is in use. A word that
waited for ``weight_ready`` can be followed two cycles after it is taken, and
the words after that are four cycles apart again. The gap between two rebuilds
is not fixed. If an update of the user begins during its rebuild,
the rebuild stops after the word on the port has been taken, and the user is
started again when that update completes. ``synth_enable`` clear lets a running
rebuild finish and starts no other.

Pipeline and the two bounds
===========================

The latency L is the number of ``core_clk`` edges from the edge that accepts a
query to the edge that accepts its result, with ``result_ready`` held high and
no other query in flight. Queries are accepted at most once every
N = ceil(32 / LANES) cycles.

==========  ===============================================================
cycles      step
==========  ===============================================================
1           query captured at the north pins, no logic ahead of the flop
1           decode, state check, table addresses registered next to the macros
1           SRAM access, both tables, both copies
1           read data registered next to the macro pins
2           bank select in the channel, bus north to the lanes, registered
2           dequantize, index differences, per-dimension tables, overlaps
N           beam pairs issued to the lanes
4           a G products, conj(a) G sums, times b products, running sum
4           lane sum, magnitude squared in three stages
2           result format, result register at the north pins
==========  ===============================================================

The total is L = 18 + N, which is 29 with three lanes and 26 with four, against
the bound of 30. Each lane and squarer stage holds at most one multiply per
output, because a stage that also sums two products was measured at about
1040 ps (conj(a) G) and 1290 ps (times b) at the slow corner, against the
888.9 ps cycle. The running sum still closes in one cycle with its first-term
select. With two lanes the latency would be 34, so LANES is 3 or 4. The pair
interval is N cycles, and N times LANES is 33 with three lanes and 32 with four,
against the bound of 33.

LANES is set to whichever of 3 and 4 meets timing and gives a placed cell count
nearest to the planned 50,000. The run records give both counts.

Clocks, resets and modes
========================

=========  ==========  =============  =========================================
clock      period      pin            logic
=========  ==========  =============  =========================================
core_clk   888.888 ps  north edge     everything but the AHB slave
hclk       2.5 ns      south edge     AHB-Lite slave, asynchronous to core_clk
both       10 ns       the same pins  scan shift at 100 MHz
=========  ==========  =============  =========================================

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1).

Resets
------

``core_rst_n`` and ``hresetn`` are asynchronous and active low. Each is taken
through a two-flop synchronizer in its own domain, which asserts and releases
on clock edges, because the kit's scan flops have no asynchronous reset. The
synchronizer output resets the port handshake registers (``report_ready``,
``query_ready``, ``result_valid``, ``weight_valid``, ``hreadyout``) at once, and a
third flop resets the logic behind them one cycle later. The handshake
registers are held in reset until the logic leaves reset, so both leave reset
together. No port therefore accepts a transfer at an edge at which the logic
behind it is in reset. In ``test_mode`` the synchronizers are bypassed.

A core reset discards every query, result, report word and weight that is in
flight. In detail, let R be the first edge at which the handshake registers
are reset. Every query accepted at or before R whose result has not been
accepted by R is dropped, as is the report being written (its user is left
invalid) and the rebuild in progress. The user state, the pending flags and
the core registers return to their reset values. After the reset the first
query, report and register access are served normally.

An hclk reset clears the AHB slave and the request side of the register
handshake. The core side keeps running, and its acknowledge falls once the
request is seen low. A new request starts only after the acknowledge is seen
low.

Each reset must be held low for at least 4 cycles of ``hclk`` and 12 cycles of
``core_clk``, with both clocks running (10.7 ns in mission mode). That covers the
three flops of the reset chain in its own domain, the two-flop core-in-reset
flag on hclk and the handshake's two synchronizers in each direction.

Register access across the clocks
---------------------------------

The AHB slave on hclk holds the capability register, which gives LANES. All
other registers, including every control, status, error and activity counter,
live on core_clk, because hclk counters could not follow core events and a copy
on hclk would diverge after a reset of one domain.

An access to a core register raises a request, with its address, direction and
write data held stable, into a four-phase handshake with two-flop synchronizers
in both directions. The core performs the access on the request's rising edge,
holds its read data stable, and raises the acknowledge. The AHB data phase is
held in wait states until the acknowledge is seen. The slave takes a write's
``hwdata`` at the first edge of the data phase and raises its request two
hclk edges later, when its reset synchronizer shows whether ``hresetn`` was low
at that edge or the one before. A write is therefore requested only if
``hresetn`` was high at both edges, and then with the data that the master
drove for it. A read raises its request at the first edge.

* hclk keeps a core-in-reset flag, a two-flop reset synchronizer of
  ``core_rst_n``. An access that is waiting on the handshake while the flag is
  set ends with the two-cycle ERROR response, and an access to a core register
  that starts while the flag is set ends with ERROR without a request.
* Only the request and acknowledge are reset, and the core acts only on a
  request edge seen after its own reset ends.
* The address phase of the AHB slave is captured by a register that has no
  reset and samples the bus in every cycle, the reset cycles included. AHB-Lite
  masters drive IDLE while in reset. A transfer whose address phase is sampled
  while the slave is still held by its reset synchronizer is kept, held in wait
  states with ``hreadyout`` low, and served once the slave leaves reset. So the
  first transfer after ``hresetn`` is never accepted and lost. A held transfer
  is judged against the core-in-reset flag when it is served, not at its
  address phase.
* A transfer is held over at most two reset cycles, the two edges at which the
  synchronizer releases. The held state has no reset, so without that bound a
  slave that powers up in it with ``hready`` tied to ``hreadyout`` would stall
  itself through the whole reset and then serve a transfer that was never
  made. With the bound it leaves the held state within the minimum reset.

Clock gates and scan
--------------------

Clock gates, ICG cells behind a wrapper, stop the lanes, the overlap kernel,
the dequantizer, the synthesizer and the unpacker when they are idle. Their
test enable is ``scan_en``.

Plain flops are swapped for SDFH scan flops by a database script after the
floorplan and stitched after global placement: 7 chains on core_clk and 1 on
hclk, with ``scan_in[7:0]`` and ``scan_out[7:0]``. Each core_clk chain takes
one horizontal band of flops, and within a band the flops of each clock gate
are taken together, so that a shift crosses between clock branches at most
twice a gate. Reset and data synchronizer stages are left out of the chains. The SDFH flop has only an
inverted output, so a chain may invert, and the shift test accounts for it.

Memories
========

=================  ===============  =====  ==================================================
memory             macro            count  organisation
=================  ===============  =====  ==================================================
report store       fakeram_256x64   16     two copies of 8 banks. Bank = user[5:3], address
                                           = {user[2:0], layer, subband}. Copy 0 serves user
                                           A, copy 1 user B and the synthesizer
beam-index table   fakeram7_128x64  2      one copy per user of a pair, address = {user, layer}
result buffer      fakeram7_256x32  2      one 512-entry FIFO, entries alternating between the
                                           two macros
=================  ===============  =====  ==================================================

Every macro is behind a wrapper. The macros are single-port with one typical
Liberty view, so all SRAM timing is an estimate and is derated by 10%. Their
clock-to-output is 218 ps and their setup and hold 50 ps. The read data of each
macro is registered next to its pins before any bank select, and its address,
enable and write data come from flops next to its pins.

The macro clock pins hang on an earlier branch of the tree than the flops
around them. The lead helps the macros' input hold and gives the read data
more time, and it is held only to be positive, so that no macro is clocked
after the mean of the registers that feed it. Its size is not held, because at
FF a branch a few buffers shorter gives between almost nothing and about
70 ps. Hold at each macro input pin at FF and SS is held instead, by the own
clock report and by sign-off, and hold buffers make it up where the lead is
short.

Result buffer
-------------

Entry i of the FIFO is at address i / 2 of macro i mod 2. When a write and a
read meet on one macro, the write wins and the read waits a cycle. A 4-entry
skid buffer sits ahead of the result register. The FIFO is read at most once a
cycle, so while results wait in the FIFO and ``result_ready`` stays high, the
port sends a result in every cycle but one after each read that waited for a
write. Results are written at most once a query, so that is at most one cycle
in every N. A result that arrives while the result register is full, with
nothing else held, goes through the FIFO and reaches the result register five
cycles later than on the direct path. The occupancy that decides between the
direct path and the FIFO counts the words in flight between the FIFO and the
result register.
``query_ready`` falls while 512 results are outstanding, so the FIFO never
overflows.

Floorplan
=========

The die is 1.6 wide for 1 tall. Utilization is the standard-cell area (taps
included, no fill or decap) over the core area left free by the macros, and is
46% at the first floorplan. The outline is derived from the netlist measured at
RTL freeze.

::

   north pins:            query_*  result_*  core_clk  core_rst_n
  +-------------------------------------------------------------------------+
  | unpacker   BT0   query front end   BT1                                  |
  | report_*, scan_*    lanes, dequantizer, overlap, combiner               |
  +---------------------------------------------------------+---------------+
  | A0 B0 | A2 B2 | A4 B4 | A6 B6     (upper macro row)     | synthesizer   |
  |                                                         |     weight_*  |
  | A1 B1 | A3 B3 | A5 B5 | A7 B7     (lower macro row)     | result buffer |
  |                                                         | AHB, CDC      |
  +---------------------------------------------------------+---------------+
                    south pins: h*, hclk, hresetn (left of the east strip)

* The report store is one array along the south edge, flush with the west and
  south core edges. Each pair of macro columns faces a shared channel of about
  6 um: copy 0 of two banks on its west side (mirrored, pins east) and copy 1 of
  the same two banks on its east side (pins west). The channel holds the shared
  write bus, the 2:1 bank select of each copy and the macros' input and output
  flops.
* The north band runs the full width of the die and holds the query hub. The
  query front end is under the north pins, between the two beam-index tables,
  which sit at the north edge with their pins facing it. The lanes lie between
  the hub and the channel mouths. The band carries about three quarters of the
  logic, and the lanes may spread over the east column. The floorplan check
  holds the band's cell density at 66% or less, which keeps its routing demand
  clear of the 80% that the first estimate gave. The 58% of that estimate is
  not held, because the lanes spread east and the band comes out lighter.
* The unpacker is at the west end of the band, next to the ingest pins. Its
  write pipeline runs east along the array, and the ingest path has no latency
  bound, so it is registered as often as the distance needs.
* The east column below the band holds the synthesizer beside the weight pins,
  and the result buffer and the AHB slave with its synchronizers at the south
  pins.
* Macros are mirrored but never rotated, because their pins are on M4 on one
  side. Every macro is placed by a script that finds it by query and puts it on
  the track grid, with halos. The space between two macros is either a full
  channel with taps or blocked.

Narrowed revision
-----------------

The narrowed revision removes the east 8% of the die width. The macro array and
every north, south and west pin stay where they are, so no such pin lies in the
east 8% of the base die. The east column shrinks, and the east pins move with
the edge in the same order. Utilization rises by the free area removed, about
54% against the requirement of about 56%, and is derived again from the netlist
at RTL freeze.

Power
=====

* M1 and M2 rails, sparse M5 and M6 straps over the standard cells (10.8 um
  pitch), M7 straps at the same pitch, and a dense M8/M9 mesh (5.4 and 10.8 um)
  that carries power only. Signals use M1 to M7.
* Over each macro, M5 straps join its M4 supply pins to the mesh.
* IR drop is judged at the typical corner on the sustained workload, with
  3 mW for each report-store macro and 2 mW for each other macro. The feed points
  model bumps at 40 um pitch on each rail, each spread over a 16 um pad
  footprint on the M9 straps. The mesh is sized from the first power figure.

Timing budgets at the edges
===========================

* North: 580 ps of the 888.9 ps cycle is outside the block. After the flop's
  setup, 27 ps of uncertainty and the derates, about 180 ps is left for the wire
  from pin to flop. The query and result registers therefore sit within about
  20 um of their pins, with no logic ahead of the query flop or after the result
  flop. ``result_ready`` drives the load enable of the result register and the
  skid buffer's pop, and nothing else.
* West 45% (400 ps) and east 40% (356 ps) leave room for one level of logic,
  and every interface is registered at the pins.
* SRAM reads: 240 ps of derated clock-to-output, the channel flop, then a full
  cycle for the select and the bus north.
* Flops and clock buffers are LVT, logic off the critical paths RVT, and SLVT is
  at most 28% of the cells.

Closure aims
============

The sign-off limits are the bars that the block must pass. Each revision is
closed to two aims above them, so that a rebuild or a small later change
does not turn a pass into a miss.

* Setup in ``func`` at SS: every endpoint at +5 ps or more. Release 1.0 was
  rebuilt from the same commit at +0.44 ps, against +2.0 ps in its own run,
  so a pass on a few picoseconds is a matter of chance. The flow's setup
  repair after the tree and at global route aims 12 ps above zero. That is
  the aim plus 7 ps, the 5th percentile of the shift that runs 14 and 14n
  showed between global route and detailed routing on the endpoints under
  20 ps (base 6.6 ps worse, narrowed better). The ECO on the routed database
  takes every endpoint under 7 ps, the aim plus 2 ps for its own timing and
  the nets that it reroutes.
* Hold in every mode and corner: +6 ps or more. Hold inside an ASAP7 block
  has read 4 to 6 ps worse in flat timing at a top than in the block's own
  timing, so the block keeps that much in hand. The ECO takes every endpoint
  under 8 ps. A delay cell takes its pin off a net, and the loads that stay
  on that net lose early arrival once it is rerouted (5.65 ps on an SRAM
  write-data pin in run 15), so each load that stays on a split net under
  16 ps takes a delay cell of its own.
* Output budgets in the flow count from the clock's mean arrival at the
  slow corner, as a top counts the timing views' budgets. The SDC counts
  them from the register that ``at_mean_arrival`` picks, which in a session
  with both corners stood 25.7 ps after the mean at SS in run 15n's tree
  stage; the tree stage raises each output's ``-max`` delay by that figure
  plus 10 ps. The sign-off's own port check keeps the SDC's reference.

An aim that a revision misses is listed with its figure and cause in the
README. It does not fail the sign-off, whose limits stay those of the
requirements.
