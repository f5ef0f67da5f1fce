=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked from the requirements and the plan alone. Each finding below is a case
that fails on the plan as first written. A second round, on the plan and the
requirements, added the cases C1 to C4. The table keeps the failing case, the
severity, the fix and the test or run that covers it. Bench runs are named by
their plusargs (``test=...``), flow runs by their record under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A query is retired at the first edge of a core reset while the skid
       buffer behind it is reset at the same edge, so the query is lost with no
       result. ``report_ready`` loses a word the same way.
     - serious
     - Resets are synchronized on both edges. The synchronized reset clears the
       port handshake registers one cycle before the logic behind them, and both
       leave reset together.
     - ``test=core_reset``, ``test=hclk_reset``, ``test=both_resets``: resets in
       each phase of a transfer on every port, accepted transfers counted against
       results; the same runs on the synthesized and the final
       netlist of runs 5 and 6 (sign-off gatesim)
   * - R2
     - A report is written in place over about 28 cycles, so a query on the user
       mixes new beam indices with old phases. A truncated report, or one
       resumed after a core reset, leaves the mix in place, and a synthesizer
       rebuild straddles the next report.
     - serious
     - Per-user ``valid`` and ``updating`` flags. A query naming an updating or
       invalid user is answered stale. The synthesizer starts only settled users
       and restarts one that is updated mid-rebuild.
     - ``test=updates`` (a query and a rebuild in every cycle of an update),
       ``test=errors`` (truncated and malformed reports), ``test=core_reset``
       (reset mid-report); the same runs on the synthesized and the final
       netlist of runs 5 and 6 (sign-off gatesim)
   * - R3
     - A register access raises its request just after a core reset starts. The
       core never acknowledges, ``hreadyout`` stays low and the bus hangs. A
       reset just after the acknowledge returns cleared data with OKAY.
     - serious
     - A core-in-reset flag on hclk from a reset synchronizer. A waiting access
       ends with the two-cycle ERROR, only request and acknowledge are reset, and
       the core acts only on a request edge after its own reset ends.
     - ``test=ahb_core_reset``: an access started in each hclk cycle around
       reset assertion and release, and the first access after each reset; the same runs on the synthesized and the final
       netlist of runs 5 and 6 (sign-off gatesim)
   * - R4
     - With single feed points at 40 um the static drop is about 4.5% on each
       rail at the estimated power density, over the 3% limit.
     - serious
     - Feed points model the bumps at 40 um per rail, spread over their pad
       footprints on the M9 straps, and the mesh is sized from the first power
       figure.
     - IR check on the first routed database, run 5 (``runs/route_base.rst``),
       feed points from ``scripts/bump_sources.tcl``: VSS 4.04% and VDD 3.20%
       at 143.3 mW, over the limit. The mesh was then sized from that power
       (M7 at 10.8 um, M8 at 5.4 um), and run 6 (``runs/release_base.rst``)
       read VSS 2.18% and VDD 1.98% at 143.8 mW
   * - R5
     - With entries 0 and 1 queued, reading entry 0 and writing entry 2 both need
       result macro 0. A result that bypasses the buffer can overtake the last
       queued word on its way to the pins.
     - moderate
     - The write wins and the read waits a cycle. The occupancy counts words in
       flight. A 4-entry skid buffer sits ahead of the result register.
     - ``test=backpressure``: ``result_ready`` toggled at random and held low
       long enough to fill the buffer, order and count checked; the same runs on the synthesized and the final
       netlist of runs 5 and 6 (sign-off gatesim)
   * - R6
     - Control and counters on hclk diverge from the core after a reset of one
       domain, and an hclk counter sees at most one core event per handshake.
     - moderate
     - Control, status and counters live on core_clk and are reached through the
       handshake. hclk keeps only the capability register.
     - ``test=registers``: contents after each reset alone, counters against the
       bench's counts at full rate; the same runs on the synthesized and the final
       netlist of runs 5 and 6 (sign-off gatesim)
   * - R7
     - The north band above the array must carry about 79% density while the
       east column is nearly empty.
     - moderate
     - The band spans the full width, the synthesizer, result buffer and AHB
       slave go to the east column, and the floorplan script holds the band near
       58%.
     - density and routing-demand maps of the placed base outline in ``runs/``
       (band density 48.4%, ``runs/place_rounds.rst``; 48.1% in run 5)
   * - R8
     - The early SRAM clock lead built at SS shrinks to about 23 ps at FF, and
       the macros' 50 ps input hold fails on about 270 pins.
     - moderate
     - The lead is sized at FF (at least 40 ps there), or a delay cell is put on
       each SRAM input.
     - hold at FF on every SRAM input pin of the routed runs 5 and 6, by pin
       (``make own-checks``): 1,380 pins, worst +12.2 ps (run 5) and +10.5 ps
       (run 6), none negative. The lead reached only 14 to 51 ps (run 5) and
       1.7 to 73.1 ps (run 6) at FF, so hold buffers on the SRAM inputs carry
       the rest
   * - R9
     - The cell ceiling lets synthesis reach 150,000 cells, and choosing LANES by
       count could add a lane for size alone.
     - moderate
     - LANES is 3 or 4, chosen among values that meet timing and the latency
       bound. The count is reported against the 50,000 estimate.
     - first synthesis with LANES = 3 and 4 (68,391 and 75,802 cells),
       ``runs/synth_lanes.rst``
   * - R10
     - The latency table missed the SRAM access cycle.
     - minor
     - Table corrected. The lanes and the squarer later took one more stage
       each to close the slow corner, so the table now gives 29 cycles with
       three lanes and 26 with four, still within the bound of 30.
     - ``test=latency`` prints the measured ``query_latency_cycles``
   * - R11
     - The narrowed revision gives about 54% utilization, not the 56% of the
       requirements.
     - minor
     - The narrowed utilization is derived from the netlist and the floorplan
       check holds it. The README reports it beside the requirement.
     - floorplan script on both outlines: 46.0% and 53.2%,
       ``runs/place_rounds.rst``
   * - C1
     - An unpacker write and a query read meet on one single-port macro of the
       report store or the beam-index table, and no rule decides, so either the
       write is lost or the query reads the wrong word without being stale.
     - serious
     - Query reads have priority in both tables. A write waits until both copies
       can take it and stalls the write pipeline and ``report_ready``. The
       synthesizer comes last.
     - ``test=updates`` (queries on users sharing the written bank in every
       cycle of a report)
   * - C2
     - ``valid`` is set after ``report_last`` while the last words are still in
       the write pipeline, so a query decoded in that window pairs new beam
       indices with old coefficients and is not stale.
     - serious
     - ``valid`` is set only when the last write has been performed in both
       copies of both tables, signalled from the end of the write pipeline.
     - ``test=updates`` and ``test=report_edges`` (queries swept from five
       cycles before to thirteen after the last word, rank 1 and 2, and
       reports back to back on one bank)
   * - C3
     - The first AHB access after ``hresetn`` is taken while the slave is still
       held by its synchronizer, and is completed with OKAY and lost.
     - serious
     - The address phase is captured by a register without reset that samples
       the bus in every cycle. A transfer seen during the slave's reset is held
       in wait states and served after it.
     - ``test=hclk_reset`` (a write in the first hclk cycle after ``hresetn``,
       read back)
   * - C4
     - After a core reset the unpacker discards words up to the first
       ``report_last``, which drops a complete report sent right after the reset.
     - serious
     - A ``report_first`` input on the west port. After a reset, and between
       reports, the unpacker discards only words without it.
     - ``test=core_reset`` (a report sent in the first cycle after the reset)

Mutation testing
================

The sign-off draw catches 30 of 30 mutants over all modules and 19 of 20 in
control logic (the recording runs of release 1.2, at commit 3e7ecf3). The
one survivor leaves the valid flop of a correlator lane's first product stage
out of the core reset. The bench has a run that resets the core in each cycle
of a query's lane phase and checks the first results after it exactly, and
the mutant still survives it. By reasoning it cannot change an output:
the stale valid reaches the lane's sum three cycles after the reset ends, and
the first term of every query replaces the sum rather than adding to it, at
least nine cycles after the earliest query that can follow a reset. It is kept
as a known survivor.

