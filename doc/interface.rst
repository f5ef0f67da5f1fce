=========================
csi_engine interface
=========================

Every port below is a scalar or a packed vector on the top level ``csi_engine``.
Data ports use valid/ready handshakes. A transfer takes place at a ``core_clk``
rising edge at which valid and ready are both high. Once valid is high it
stays high, with its data unchanged, until the transfer.

Ports
=====

============================  ====  =========  ========  ===========================================
port                          dir   edge       clock     function
============================  ====  =========  ========  ===========================================
core_clk                      in    north      \-        core clock, 888.888 ps
core_rst_n                    in    north      \-        core reset, asynchronous, active low
report_valid                  in    west       core_clk  report word valid
report_first                  in    west       core_clk  word is the first (header) of a report
report_last                   in    west       core_clk  word is the last of a report
report_data[63:0]             in    west       core_clk  report word
report_ready                  out   west       core_clk  unpacker takes a word
query_valid                   in    north      core_clk  query valid
query_data[31:0]              in    north      core_clk  query word
query_ready                   out   north      core_clk  front end takes a query
result_valid                  out   north      core_clk  result valid
result_data[31:0]             out   north      core_clk  result word
result_ready                  in    north      core_clk  scheduler takes a result
weight_valid                  out   east       core_clk  port weight valid
weight_data[47:0]             out   east       core_clk  port weight word
weight_ready                  in    east       core_clk  weight generator takes a word
hclk                          in    south      \-        AHB clock, 2.5 ns, asynchronous to core_clk
hresetn                       in    south      \-        AHB reset, asynchronous, active low
hsel                          in    south      hclk      AHB-Lite slave select
haddr[11:0]                   in    south      hclk      byte address
htrans[1:0]                   in    south      hclk      transfer type
hwrite                        in    south      hclk      write
hsize[2:0]                    in    south      hclk      transfer size
hwdata[31:0]                  in    south      hclk      write data
hready                        in    south      hclk      bus ready
hrdata[31:0]                  out   south      hclk      read data
hreadyout                     out   south      hclk      slave ready
hresp                         out   south      hclk      0 OKAY, 1 ERROR
scan_en                       in    west       both      scan enable, also the clock gates' test enable
test_mode                     in    west       both      bypasses the reset synchronizers
scan_in[7:0]                  in    west       both      chains 0..6 on core_clk, 7 on hclk
scan_out[7:0]                 out   west       both      chain outputs (driven low until stitched)
============================  ====  =========  ========  ===========================================

Every input is assumed driven by BUFx2_ASAP7_75t_R, and every output drives
10 fF.

Report words
============

A report is a header, one or two wideband words and 13 subband words, in this
order. ``report_first`` is set on the header alone and ``report_last`` on the
last subband word alone. Reserved bits must be zero.

Header (report_first set)

=========  =====================================
bits       field
=========  =====================================
[5:0]      user
[8]        rank: 0 for rank 1, 1 for rank 2
[63:60]    type, 4'hA
others     reserved
=========  =====================================

Wideband word 0 (always)

=========  ===================================================
bits       field
=========  ===================================================
[1:0]      q1
[3:2]      q2
[19:4]     beam b at [4b+7:4b+4] as {n2[1:0], n1[1:0]}
[22:20]    strongest coefficient of layer 0
[46:23]    wideband amplitude of layer 0, coefficient k at [3k+25:3k+23]
[63:47]    reserved
=========  ===================================================

Wideband word 1 (rank 2 only)

=========  ===================================================
bits       field
=========  ===================================================
[2:0]      strongest coefficient of layer 1
[26:3]     wideband amplitude of layer 1, coefficient k at [3k+5:3k+3]
[63:27]    reserved
=========  ===================================================

Subband word s, for s = 0..12 in order

=========  ===================================================
bits       field
=========  ===================================================
[31:0]     layer 0: coefficient k at [4k+3:4k] as {s_amp, phase[2:0]}
[63:32]    layer 1, the same layout; zero for a rank-1 report
=========  ===================================================

A rank-1 report has 15 words, a rank-2 report 16. The unpacker takes a header
or wideband word in one cycle, and a subband word in one cycle for rank 1 and
two for rank 2, since each layer's word is a separate write into the same bank.

Stored words
============

Beam-index table, address {user, layer}

=========  ===========================================================
bits       field
=========  ===========================================================
[19:0]     bits [19:0] of wideband word 0 (q1, q2 and the four beams)
[22:20]    strongest coefficient of the layer
[46:23]    wideband amplitudes of the layer, as in wideband word 0
[63:47]    zero
=========  ===========================================================

Report store, bank user[5:3], address {user[2:0], layer, subband[3:0]}

=========  ===========================================================
bits       field
=========  ===========================================================
[8k+7:8k]  coefficient k: {1'b0, w_amp[2:0], s_amp, phase[2:0]}
=========  ===========================================================

The strongest coefficient is stored as w_amp = 7, s_amp = 1 and phase = 0.

Query and result words
======================

Query

=========  ===============================
bits       field
=========  ===============================
[5:0]      user A
[6]        layer of A
[12:7]     user B
[13]       layer of B
[17:14]    subband, 0..12
[23:18]    ignored
[31:24]    tag, returned in the result
=========  ===============================

Result

=========  ==================================================================
bits       field
=========  ==================================================================
[15:0]     mantissa of the power
[21:16]    exponent of the power
[23:22]    status: 0 valid, 1 stale, 2 layer not reported, 3 subband out of range
[31:24]    tag of the query
=========  ==================================================================

The status is decided in the decode cycle, highest first: 3 when the subband
is 13 or more, 1 when user A or user B is not valid or is updating, 2 when a
layer 1 is named for a rank-1 user, else 0. User A may equal user B. Every
accepted query gets exactly one result, in query order.

``query_ready`` is never high in two consecutive cycles, because
``query_valid`` is seen only after the pin register. While the front end is
idle it is high in every other cycle, so a query can wait one cycle, and after
a transfer it is next high for the edge N cycles later. The result of a query
presented to an idle block is therefore accepted at most L + 1 edges after the
first edge at which ``query_valid`` is high (N and L as in the specification,
Pipeline and the two bounds).

Port weight word
================

=========  ===============================
bits       field
=========  ===============================
[15:0]     real part, signed
[31:16]    imaginary part, signed
[36:32]    port, 16 p + 4 i1 + i2
[40:37]    subband
[41]       layer
[47:42]    user
=========  ===============================

Weights of one user leave in the order layer, subband, port, each index
rising.

Registers
=========

Word accesses only (``hsize`` = 3'b010, ``haddr[1:0]`` = 0). Any other size or
alignment ends with the two-cycle ERROR response, with no wait state before it.
Unmapped addresses read zero and ignore writes, with OKAY. Writes to read-only
registers are ignored. Bits that a register's row does not list read zero and
ignore writes.

=======  ================  ======  ======  =====================================================
offset   name              domain  access  fields (reset value)
=======  ================  ======  ======  =====================================================
0x000    CAPABILITY        hclk    RO      [3:0] LANES, [15:8] users (64), [19:16] subbands (13),
                                           [31:24] version (1)
0x004    CONTROL           core    RW      [0] query_enable (1), [1] ingest_enable (1),
                                           [2] synth_enable (1)
0x008    STATUS            core    RO      [0] synthesizer busy, [1] unpacker in a report,
                                           [2] result buffer empty (FIFO, its read pipeline,
                                           skid buffer and result register, not results still
                                           in the correlator pipeline), [25:16] results
                                           outstanding
0x00C    ERROR             core    W1C     [0] truncated report, [1] malformed report,
                                           [2] word discarded, [3] subband out of range, set at
                                           the second edge after the query is accepted (all 0)
0x010    VALID_LO          core    RO      valid flags of users 31..0 (0)
0x014    VALID_HI          core    RO      valid flags of users 63..32 (0)
0x018    UPDATING_LO       core    RO      updating flags of users 31..0 (0)
0x01C    UPDATING_HI       core    RO      updating flags of users 63..32 (0)
0x020    REPORTS_DONE      core    RO      reports completed (0)
0x024    REPORTS_BAD       core    RO      reports truncated or malformed (0)
0x028    WORDS_DISCARDED   core    RO      words discarded outside a report (0)
0x02C    QUERIES           core    RO      queries accepted (0)
0x030    RESULTS           core    RO      results accepted by the scheduler (0)
0x034    RESULTS_STALE     core    RO      of those, results with a status other than 0 (0)
0x038    WEIGHTS           core    RO      weight words accepted east (0)
0x03C    COUNTER_CLEAR     core    WO      bit i clears the counter at 0x020 + 4 i; reads 0
=======  ================  ======  ======  =====================================================

Counters are 32 bits wide and wrap. They count every event, one per cycle at
full rate. A counter read returns its value at the core's request edge. A
clear and an event in the same cycle leave the counter at zero. An ERROR flag
raised in the cycle of the write that clears it stays set.

Unsupported sizes and misaligned addresses get ERROR at every offset, the
capability register included. Writes to the capability register are ignored
with OKAY. Unmapped offsets from 0x040 go through the handshake and read zero,
so they also get ERROR while the core is in reset.

With ``query_enable`` clear, ``query_ready`` stays low. With ``ingest_enable``
clear, ``report_ready`` stays low. A core reset returns every core register to
its reset value; an hclk reset changes none of them.

Access timing
-------------

A core register access is held for the hclk wait states below. They were
taken from simulation over 100 phases of hclk against ``core_clk``, at the
nominal clocks and with either clock 1.5% off (``core_clk`` at 902 ps or
``hclk`` at 2.463 ns).

===============================================  =======  ================
core register access                             nominal  one clock off
===============================================  =======  ================
read, isolated                                   4 or 5   4 or 5
read, address phase in the last data cycle of    5 or 6   5 to 7
the previous core register access
read, address phase in the cycle after that      4 or 5   4 to 6
data phase
write, at any spacing                            6 or 7   6 or 7
===============================================  =======  ================

A write raises its request later than a read (see the specification, Register
access across the clocks), and no request starts until the acknowledge of the
previous one is seen low. The previous request falls one edge before its data
phase ends, and its acknowledge is seen low at most four hclk edges later,
after three core cycles through the request synchronizer and the acknowledge
flop and two hclk cycles through the acknowledge synchronizer. A read that
follows that closely waits for it and a write never does, so an access is
isolated when at least one idle hclk cycle lies between the previous core
register access's data phase and its own address phase.

The capability register answers with no wait state. An access to a core register
that finds the core-in-reset flag set gets one wait state and then the
two-cycle ERROR. The flag clears up to three hclk cycles after ``core_rst_n``
rises, so an access in that window also gets ERROR. If the acknowledge and the
flag are seen in the same hclk cycle, the acknowledge wins and the access ends
with OKAY.

An hclk reset that arrives during a data phase drops that transfer. The core
may still perform a write that it has already taken (``hresetn`` high at the
first edge of its data phase), with the data that the master drove for it.

Where requests meet
===================

=====================================================  ========================================================
case                                                   outcome
=====================================================  ========================================================
query read and unpacker write on one report-store      the query reads; the write waits a cycle and stalls the
bank or on the beam-index table                        write pipeline, and ``report_ready`` may fall
synthesizer read and a query in any cycle, or a write  the synthesizer waits; it shares the copy-1 read path
on the same macro                                      with user B
query on a user whose report is being written          result with status 1 (stale)
report completes while a query on that user is in      a query decoded before the completion is stale; one
flight                                                 decoded after it reads the new report
update begins during the synthesizer's rebuild of       rebuild stops after the word on the port is taken, and
the same user                                          restarts when the update completes
two queries naming the same user, or A equal to B      served alike; order is kept
result buffer write and read on one macro              the write is performed; the read waits a cycle
result and register read of RESULTS in one cycle       the read returns the count before that result
AHB access to a core register with the core in reset   two-cycle ERROR, no request is raised
core reset while an AHB access waits on the core       two-cycle ERROR once the core-in-reset flag is seen
AHB transfer started while the slave is in reset       held in wait states and served after the reset
report word or query at the edge a core reset starts   accepted only if ready was high; then dropped as in
                                                       flight (see the specification, Resets)
=====================================================  ========================================================
