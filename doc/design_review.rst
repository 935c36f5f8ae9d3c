Design review
=============

The plan was reviewed once before design work by reviewers who had no part in
it and who were given only the statement of work and the plan. Each finding
below came with a failing case. The plan was fixed for each, and the fix is
part of the specification. A row is closed only when the test or run that
covers it exists and passes. Runs are the testbench's ``+test=`` names.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - At depth 2 a beat stays two cycles, so the same pass would enter L1
       twice in a row and read the accumulator before L4 wrote it (A = B =
       four lanes of 1.0 and C = 0 gives 16.0 instead of 32.0). Two roundings
       per beat also differ: C = 64.0 with A = B = [0x01, 0, 0x01, 0] must
       give 0x42800001, not 0x42800000.
     - high
     - Depth 4 or 2 only. At depth 2 the two half sums are added exactly in
       S2 and the beat enters the loop once, so every beat is rounded once at
       either depth.
     - ``arith`` (both cases, at the built depth of 2) and
       ``make sim-depth4`` (the same cases with the package at depth 4)
     - closed: both cases pass in ``arith`` at depth 2 and in ``make sim-depth4``
   * - R2
     - C needs a lead. Element (7, 0) reads its pass-3 C value late in the
       product and column 0 takes one C value per cycle, so a short lead
       leaves rows 4 to 7 reading stale values, and a long one lets the next
       product overwrite staging not yet read.
     - medium
     - C arrives in row-major order with a lead inside the window that the
       specification derives (18 to 28 cycles with products back to back).
     - ``lead_min`` and ``lead_max``, back-to-back products at 18 and 28
     - closed: both runs pass
   * - R3
     - If C replaced the accumulator at the previous product's last k-step,
       a single product after reset would never load C (C = 1.0 with zero
       operands gives 0), and a product after an idle gap would load stale C.
     - medium
     - L1 reads the accumulator in the cycle after L4 writes it, and takes
       the C staging value in place of it at k-step 0 only.
     - ``after_reset``: one product right after reset with C = 1.0 and zero
       operands, then a product after an idle gap
     - closed: passes
   * - R7
     - Hop registers carry only the hold mux and cannot take a synchronous
       reset. A short ``rst_n`` pulse in mid-product would leave beats flagged
       last k-step in the array, which would finish a partial product after
       the reset and mix its D beats with the next product's.
     - high
     - Hops stay reset-free. For 16 cycles after the synchronized reset the
       array inputs carry valid 0 and flush 1, every hold mux loads, and the
       flush clears each element's control state. The first accepted cycle
       after a reset is specified (edge E19).
     - ``core_reset`` (reset alone in mid-product, then a product starting in
       the first accepted cycle) and the four-state reset simulation
     - closed: ``core_reset`` passes; the reset X check passes on the RTL
   * - R4
     - With 5% early and late derates, a tile whose sinks lie from 228 to
       296 ps nominal reports 216.6 ps early and 310.8 ps late, outside the
       220 to 300 ps window, while meeting the 80 ps skew limit.
     - medium
     - Every tile sink at 235 to 285 ps nominal, at most 50 ps spread, and the
       latency check reports derated early and late arrivals.
     - the tile latency script on every tile instance at SS
     - closed: 223.9 to 275.9 ps derated alone, 221 to 291 ps in every instance
   * - R5
     - An array south edge at y = 147 um is 3062.5 M4 tracks, so every west
       and east tile pin would sit 24 nm off the top's tracks and no hop could
       be a straight wire.
     - medium
     - Tile origins and sizes on multiples of 2.16 um in y and 0.432 um in x,
       with the array at (30.24, 146.88).
     - the floorplan check: tile origins, orientation and hop pins on tracks,
       and the matched-pin check
     - closed: both checks pass on the final top
   * - R6
     - Filling the south strip's free rows with decap would add 26,000 to
       120,000 cells and pass the top's cell limit if physical-only cells were
       counted.
     - medium
     - Filler in free rows and decap only where the IR map asks for it. Cell
       counts leave out filler, decap and taps.
     - the floorplan check, which reports logic, filler, decap and tap counts
       apart
     - closed: the top's free rows hold 2,326,978 plain fillers and no decap,
       since the drop map (1.36% worst) asks for none; the floorplan check
       reports the counts apart, and the top's whole run passes
   * - R8
     - A two-bit ring field changed from 01 to 10 across plain per-bit
       synchronizers lets the core see 00 for a cycle, a ring reset does the
       same, and the ring cannot tell when a write took effect.
     - medium
     - The written word is held on the ring side and crosses by a four-phase
       request and acknowledge. The core loads the whole word at a product
       boundary, and STATUS shows the transfer pending.
     - the sign-off crossings check, and ``ring``: a write and a ring reset,
       each in mid-traffic, every result checked
     - closed: crossings passes in the whole top run and ``ring`` passes
   * - R9
     - A 66-bit two's-complement window ends at 2^33. A = B = four lanes of
       57344 (E5M2 0x7B) with C = 0 sums to 13,153,337,344 and wraps
       negative.
     - medium
     - The exact-sum window is 67 bits, 2^-32 to 2^34.
     - ``arith``: the case expecting 0x50440000, and the same with mixed
       signs
     - closed: passes
