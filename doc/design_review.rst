Design review
=============

The plan was reviewed once before design work by reviewers who had no part in
it and who were given only the statement of work and the plan. Each finding
below came with a failing case. The plan was fixed for each, and the fix is
part of the specification. A row is closed only when the test or run that
covers it exists and passes. Runs are the testbench's ``+test=`` names.

A second reading of the plan, after both levels were signed off, gave five
more cases (R10 to R14). Each was tried on the design as it stood with a new
test or check. R10 failed and was fixed in the RTL. The others held for the
plan, which left them open, but the specification had already settled R11
and R12, and had settled R13 by formula. R14 held for the tile's sign-off
configuration and was fixed there.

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
   * - R10
     - A reset of one domain alone during a CONFIG transfer. With the plan's
       toggles, a core reset after an odd number of writes clears the
       acknowledge and the core's copy, so the pending word is never loaded
       while the ring takes it as done. In this design's four-phase
       handshake the same loss came from an 80-cycle core reset begun after
       the core had raised its acknowledge: the handshake finished during
       the reset, the core kept 0x0003 and the ring reported the write as
       taken. STATUS[0] also read 0 in the first flit after a ring reset, so
       a write there skipped the resend of the reset value.
     - high
     - A core reset sets a stale flag that crosses to the ring, which sends
       its CONFIG again, and the core loads it after the reset in any phase
       of the handshake. Writes are refused while the flag is seen or the
       ring's reset value waits to be resent. The interface note gives
       STATUS[0] across both resets.
     - ``config_reset``: core reset alone at seven phases of a transfer,
       2 and 80 cycles long, after odd and even write counts, ring resets
       with the request at 1, both resets overlapping; ``ring_first_flit``
     - closed: both runs fail on the RTL before the fix and pass after it
   * - R11
     - A pause in the operand beats. The plan neither allows nor forbids
       one. If a 20-cycle pause before beat 30 moved the beats, pass 2's C
       would be read outside its window and the drain would send the
       previous product's values as valid.
     - medium
     - Already settled in the specification: beat cycles, C bounds and D
       cycles count from the product's first cycle, so the ports cannot
       pause. A beat not ready is sent with its valid at 0 and counts as
       zero lanes, and a late beat starts the next product. The interface
       note now says so in words.
     - ``pause``: valids at 0 over beats 20 to 29, or 30 and 31, late beats
       sent after the pause, at the lowest, default and highest C lead
     - closed: passes, every D beat in value and cycle
   * - R12
     - A second CONFIG write while the first is pending. The plan gives the
       ring no outcome for it, so the held word could change while the core
       samples it, or the write could vanish unseen.
     - medium
     - Already settled: the held word never changes while a transfer is
       pending, a later write is dropped and sets STATUS[1], and its response
       carries the held word. The interface note now states the case of
       writes on consecutive ring cycles.
     - ``ring``: a second write on the next ring cycle, at six points of a
       product against back-to-back products, every result checked
     - closed: passes
   * - R13
     - The broadcast's size and block fields, the B patterns and the pass
       order each have two readings in the plan (size 1 with block 1 as
       rows 2 and 3 repeated, or as rows 1, 3, 5 and 7 doubled), so the RTL
       and model could agree with each other and not with the compiler.
     - medium
     - The interface note had a formula for each and now also gives tables:
       the source lane of every row lane for each size and block, the
       source of every column lane for each pattern, and each pass's
       quadrant and beats.
     - the model's tests hold it to the tables typed in as literals, and
       ``bcast`` checks the RTL against the model for every size with every
       block and every pattern, with the enables on and off
     - closed: passes
   * - R14
     - The tile's drop check was fed along its whole M5 straps, and the
       top's ends where its M6 straps land on them, so the drop along M5
       between the top's vias was counted at neither level.
     - medium
     - The tile's drop check is fed at the 820 points per rail where the
       top's M6 straps land on its M5 straps, read from the top's grid. The
       M6 pitch (2.16 um) divides the tile pitch (99.36 um), so every
       instance has the same points, which the generator checks.
     - the tile's sign-off drop check on those points
     - closed: 0.141% of the supply against 1.0% (0.138% when fed along
       the whole straps)

