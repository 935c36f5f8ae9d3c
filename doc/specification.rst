Durgapurite-MXU specification
=============================

Durgapurite-MXU is the batched FP8 matrix core of a GPU SIMD unit. It runs
16x16x32 FP8 matrix products on an 8x8 output-stationary array of elements at
1.125 GHz (888.9 ps) at the SS corner of ASAP7. The array is built from sixteen
copies of one hardened tile, ``mxu_tile``, each holding a 2x2 group of
elements. The top level, ``mxu``, holds the instruction decoder, the operand
broadcast and permutation, the edge skew registers, the C feed and D drain, and
the configuration ring. There are no SRAM macros.

Each element forms the exact sum of FP8 products and adds it into one of four
FP32 accumulators with a single round-to-nearest-even per beat. The four
accumulators belong to four passes that interleave beat by beat, so one 16x16
output is computed as four 8x8 passes. A moves east, B moves south, C (the
initial accumulator values) shifts north and D (the results) shifts south.
The ports, the protocol and every number that verification needs at the ports
are in the interface note (Durgapurite-MXU interface).

==========================  ==================================================
quantity                    value
==========================  ==================================================
dot depth ``DOT_DEPTH``     2 (``mxu_pkg``); 4 is kept as a variant
A beat                      8 row lanes x 4 FP8 = 256 bits, with a 32-bit instruction word
B beat                      8 column lanes x 4 FP8 = 256 bits
C and D beats               8 FP32 = 256 bits, one value per array column
product                     16x16x32: 32 operand, 32 C and 32 D beats
issue rate                  one product every 64 cycles (32 at depth 4)
sustained rate              128 MACs per cycle, 64 per unit of depth
last operand to last D      55 cycles (56 at depth 4), limit 64
==========================  ==================================================

The depth was set to 2 from the first synthesis of the tile (run record
``runs/01-depth-choice.rst``). An operand beat always carries four FP8 values
a lane, so the beat formats and the arithmetic do not depend on the depth. At
depth 2 each beat is consumed over two cycles and the operand collector sends
at most one beat every two cycles.

Units
-----

==========================  =====  ===================================================
unit                        level  job
==========================  =====  ===================================================
``mxu_decode``              top    product window, beat count, pass, first and last k-step, formats, CONFIG load
``mxu_a_broadcast``         top    copies one block of A lanes across the others
``mxu_b_permute``           top    B lane-group permutation
``mxu_skew``                top    west skew (row r delayed r cycles) and north skew (column c delayed c cycles)
``mxu_drain``               top    C feed into the array's south edge, D deskew and output
``mxu_ring``                top    ring node on ``ring_clk`` and the CONFIG transfer
``mxu_tile``                tile   2x2 elements, hop registers, C and D chains
``mxu_element``             tile   hops with hold mux, ``mxu_dot``, ``mxu_accum``, C and D staging and chains
``mxu_dot``                 tile   FP8 decode, exact products, exact sum in a 67-bit window
``mxu_accum``               tile   four-cycle accumulate loop with four accumulators
``mxu_clock_gate``          both   ICG cell wrapper, test enable ``scan_en``
``mxu_sync``                top    two-flop synchronizer
``mxu_reset_sync``          top    reset synchronizer, bypassed when ``test_mode`` is 1
==========================  =====  ===================================================

Arithmetic
----------

The result of an element is bit-exact to this definition, and the reference
model in ``model/`` computes it the same way.

FP8 inputs follow the OCP 8-bit floating point formats.

=============  =====  ====================================  ==========================
format         bias   normal value                          specials
=============  =====  ====================================  ==========================
E4M3           7      ``(-1)^s * 1.m * 2^(e-7)``            ``S.1111.111`` is NaN, no infinity
E5M2           15     ``(-1)^s * 1.m * 2^(e-15)``           exponent 31: m = 0 infinity, else NaN
=============  =====  ====================================  ==========================

Exponent 0 is subnormal, ``(-1)^s * 0.m * 2^(1-bias)``, and is used exactly.
The largest values are 448 (E4M3) and 57344 (E5M2).

For each beat an element forms the four products ``a_j * b_j`` and their sum
``S`` exactly. The exact sum fits a 67-bit two's-complement fixed-point window
from 2^-32 to 2^34, since the smallest nonzero product is 2^-32 (two E5M2
subnormals) and four of the largest E5M2 products reach 2^33.6.

The beat then updates the accumulator of its pass: ``acc = round(x + S)``,
where x is the pass's accumulator, or the C value at k-step 0. ``round`` is one
round-to-nearest-even of the exact value ``x + S`` to FP32, so each element
rounds exactly once per beat and eight times per product.

* A C value that is an FP32 subnormal is taken as zero of the same sign.
* The exact value is first rounded to a 24-bit significand with an unbounded
  exponent. If the rounded magnitude is at or above 2^128 the result is
  infinity of its sign. If it is below 2^-126 the result is zero of the sign
  of the exact value. Flushing is therefore decided after rounding: an exact
  value just below 2^-126 that rounds up to 2^-126 gives 2^-126.
* A finite beat adds less than 2^34 and any nonzero ``x + S`` is at least
  2^-56, so neither overflow nor a flushed result can arise from FP8
  products. The two rules above fix the behaviour of the rounding logic
  alone, and verification does not look for them at the ports.
* Every NaN result is 0x7FC00000. The result is NaN when a product is NaN (an
  FP8 NaN input, or infinity times zero), when x is NaN, or when the products
  and x together hold both infinities. Otherwise, if any of them is infinite,
  the result is that infinity.
* An exact zero sum ``S`` is -0 only when all four products are -0 (the sign
  of a zero product is the exclusive OR of its input signs), and +0 otherwise.
  An exact zero result ``x + S`` is -0 only when both x and ``S`` are -0, and
  +0 otherwise, as in IEEE 754 round-to-nearest.

Element pipeline
----------------

An element's stages at depth 4, each one clock cycle:

=========  =====================================================================
stage      work
=========  =====================================================================
H          hop registers for A, B and the A control, behind the hold mux only
M          FP8 decode, exact products, their window positions, special flags
S1         alignment of each product into the 67-bit window, four-to-two compression
S2         exact sum, zero test
L1         read the pass's accumulator (or its C staging value at k-step 0), flush a subnormal C, magnitude of S, shift amounts
L2         align both operands in a 95-bit frame, shifted-out bits into a sticky bit
L3         add, leading-zero count
L4         normalize, round, overflow, flush, NaN and infinity, write the accumulator
=========  =====================================================================

If a beat is in the element's H registers in cycle h, its L1 logic reads the
accumulator in cycle h+3 and its L4 logic writes it at the end of cycle h+6.
The next beat of the same pass reads it in cycle h+7 at the earliest, the cycle
after the write, so the loop has no bypass and cannot be pipelined further. At
k-step 7, L4 also writes the rounded result into the pass's D staging register,
which holds it from cycle h+7.

At depth 2 a beat is in H in cycles h and h+1. M forms the products of lanes 0
and 1 in cycle h and of lanes 2 and 3 in cycle h+1, S2 adds the two half sums
exactly, and the beat enters the loop once: L1 reads in cycle h+4, L4 writes
at the end of cycle h+7 and D staging holds the result from h+8. Every beat is
therefore rounded exactly once at either depth.

The 95-bit frame keeps the whole exact sum, whose 67 bits would not survive a
narrow frame under cancellation (an accumulator of 1.0 plus a sum of
``-(1 - 2^-60)`` must give exactly 2^-60). The operand with the larger
exponent sits at the top of the frame, and bits shifted out of the smaller one
are ORed into its lowest bit.

Timing of a product
-------------------

T is the first cycle of a product, and beat b is at the ports in cycle
``T + 2b`` at depth 2 (``T + b`` at depth 4). Row r and column c are the
element's array coordinates.

===============================================  =======================  =======================
event                                            depth 2                  depth 4
===============================================  =======================  =======================
beat b in the input registers                    T+2b+1                   T+b+1
beat b after broadcast, permutation and decode   T+2b+2                   T+b+2
beat b leaving the west (north) skew             T+2b+3+r (+c)            T+b+3+r (+c)
beat b in element (r, c)'s H registers           ``h`` = T+2b+4+r+c       ``h`` = T+b+4+r+c
C staging of pass p read by element (r, c)       T+2p+8+r+c               T+p+7+r+c
result of pass p in element (r, c)'s D staging   from T+2p+68+r+c         from T+p+39+r+c
D value j, column c, leaving array row 7         T+77+c+j                 T+47+c+j
D beat j at ``d_data``                           T+86+j                   T+56+j
===============================================  =======================  =======================

The last operand beat is at the ports in cycle T+62 and the last D beat in
cycle T+117, so a product drains in 55 cycles after its last operand beat
(56 at depth 4), against the limit of 64.

C path
~~~~~~

A C beat taken in cycle t is in the C input registers in cycle t+1, in the C
feed registers under each array column in cycle t+2, and in array row r's C
chain register in cycle ``t+3+(7-r)``. Each C value carries its row and pass
tag. The element whose row matches copies it into the C staging register of
its pass, which holds it from cycle ``t+11-r``. The interface note's C bounds
follow from this and the read cycles above, with column 0 reading first and
column 7 last.

D path
~~~~~~

The D chain of a column moves one value south each cycle. Element (r, c)
inserts the pass-p result into its chain register a fixed wait after the result
reaches D staging, in the chain slot that leaves the array in row-major order:

==========  ======================================
depth       wait (cycles)
==========  ======================================
2           ``12*(p>>1) - (p&1) + 1 + 2*r``
4           ``14*(p>>1) + 2*r``
==========  ======================================

Each slot passes element r's chain register exactly once, and only element r
writes it, so values never collide. The waits are at most 28 cycles, below the
64 (32) cycles before the next product overwrites D staging. The drain
registers each column once below the array, delays column c by ``7-c`` cycles
so that all eight columns of a beat line up, and drives ``d_valid`` (the AND of
the eight aligned column valids) and ``d_data`` from one output register.

Resets
------

``rst_n`` and ``ring_rst_n`` are each released through a two-flop reset
synchronizer in their own domain (asynchronous assertion, synchronous release).
Other registers with a reset use a synchronous one, because no ASAP7 scan flop
has an asynchronous reset.

The hop registers have no reset, since a reset gate beside the hold mux would
break the hop rule. From the first reset edge until the first accepted beat
reaches each array input, the top drives ``valid`` = 0, ``flush`` = 1 and zero
data into every west and north hop, every C chain and every D chain, and each
hold mux loads while ``flush`` is 1. Zeros therefore flush every hop and chain,
and the flush clears each element's control state. ``FLUSH_CYCLES`` = 16, and
the first accepted edge E19 is the two synchronizer edges, the 16 flush cycles
and one. The C chains stop flushing ``ROWS`` = 8 cycles earlier than the
others. Their last flush climbs one row a cycle from the south edge, and an
element drops the operand beat that meets a flush, so with a common end the
flush was still passing the north rows when the first beats of a product
started at E19 reached them. One flush cycle clears a whole chain, since the
control bits of every hop load every cycle. D values already in the chains when the reset hits can leave the
array up to 17 cycles later, so the drain ignores the D chains for 8 cycles
beyond the flush.

CONFIG transfer
---------------

A write to ``CONFIG`` is held on the ring side and crosses to the core by a
four-phase request and acknowledge, each synchronized by ``mxu_sync`` in the
receiving domain. The ring changes the held word only while the request and the
synchronized acknowledge are both low, and the core loads the whole word only
while its synchronized request is high, so the word crosses as held data and
never through per-bit synchronizers. After a ring reset the ring drops its
request, keeps the held word until the acknowledge is low, and then sends its
reset value. This relies on ``clk`` running at least four cycles per
``ring_clk`` cycle (it runs 5.6).

A core reset sets a stale flag in the core, which crosses to the ring through
``mxu_sync``. While the flag is seen and no transfer is pending, the ring sends
its ``CONFIG`` value again, and the core clears the flag when it loads a word.
The core also loads while its acknowledge is still high from before the reset,
since the ring holds the word until it sees the acknowledge low. The ring
refuses writes while the flag is seen, as it does while a transfer is pending.
So whichever domain is reset, and at any phase of the handshake, the core ends
with the ring's ``CONFIG`` once STATUS[0] reads 0, and a taken write is never
reported done without reaching the core.

Tile
----

``mxu_tile`` holds elements (i, j), i and j 0 or 1, local row i from the north
and local column j from the west. Tile ``u_tile_R_C`` holds array rows 2R and
2R+1 and columns 2C and 2C+1, and its ``tile_row`` pins are tied to R at the
top, so that an element knows its array row ``r = 2*tile_row + i`` for the C
tags and the D slots. Per-lane buses are packed with lane 0 in the low bits
(local row i for west and east, local column j for north and south).

====================  ===  ========  ================================================
port                  dir  edge      contents
====================  ===  ========  ================================================
``clk``               in   (center)
``tile_row[1:0]``     in   west      static tile row index
``a_in_data[63:0]``   in   west      A lane of each local row, 32 bits (four FP8)
``a_in_ctrl[15:0]``   in   west      8 control bits of each local row
``a_out_data[63:0]``  out  east      the same, from the hop registers of column j = 1
``a_out_ctrl[15:0]``  out  east
``b_in_data[63:0]``   in   north     B lane of each local column, 32 bits
``b_in_ctrl[3:0]``    in   north     2 control bits of each local column
``b_out_data[63:0]``  out  south
``b_out_ctrl[3:0]``   out  south
``c_in_data[63:0]``   in   south     C chain value of each local column, FP32
``c_in_ctrl[13:0]``   in   south     7 control bits of each local column
``c_out_data[63:0]``  out  north
``c_out_ctrl[13:0]``  out  north
``d_in_data[63:0]``   in   north     D chain value of each local column, FP32
``d_in_ctrl[3:0]``    in   north     2 control bits of each local column
``d_out_data[63:0]``  out  south
``d_out_ctrl[3:0]``   out  south
``scan_en``           in   west
``scan_in[3:0]``      in   west
``scan_out[3:0]``     out  east
====================  ===  ========  ================================================

==============  ===============================================================
bundle          control bits, bit 0 first
==============  ===============================================================
A control       valid, flush, first (k-step 0), last (k-step 7), pass[1:0], a_format, b_format
B control       valid, flush
C control       valid, flush, row[2:0], pass[1:0]
D control       valid, flush
==============  ===============================================================

Every output is driven from a hop or chain register through its output
buffer alone, and every input reaches its register through its input buffer
and the hold mux. A hop holds no other logic.
``valid`` and ``flush`` bits load every cycle. The data and the other control
bits of a hop load when ``valid`` or ``flush`` is 1 and hold otherwise, and
load zeros while ``flush`` is 1. A D chain register loads the element's own
result in its insertion cycle and its north neighbour's value otherwise.

Scan and test
-------------

Full scan, with the scan ports declared in the RTL and the chains stitched by
the flow.

=============  ======================================================================
mode           pins
=============  ======================================================================
``func``       ``scan_en`` = 0, ``test_mode`` = 0
``shift``      ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns
=============  ======================================================================

Each tile has four chains (``scan_in[3:0]`` on its west edge, ``scan_out[3:0]``
on its east edge at matching offsets), and the four tiles of a tile row join
into one chain, which gives 16 array chains. The top adds four core chains and
one ring chain on ``ring_clk``. Top chains 0 to 15 are the array chains (tile
row R, tile chain k as ``4*R + k``), 16 to 19 the core chains and 20 the ring
chain. Clock gates are ICG cells behind ``mxu_clock_gate``, whose test enable
is ``scan_en``. With ``test_mode`` = 1 the reset synchronizers pass their pin
reset straight through, so resets are controlled from the pins during test.
Reset synchronizer flops are not on the chains. ASAP7's scan flops have only an
inverted output, so a chain may invert, and the shift check derives each
chain's inversion from the netlist.

Floorplan
---------

The tile side follows from the synthesized area. The routed tile holds 4,554
um2 of cells (31,431 cells, 5,068 flops), and at 58% that needs a core of
about 7,860 um2. The side is the multiple of 2.16 um whose predicted
utilization lies nearest 58%, which gives 88.56 um (59.1% routed). A multiple
of 2.16 um is a whole number of rows (0.27 um), of M4 tracks (0.048 um) and of
sites and M5 tracks in x, so a tile placed on that grid has every pin on a
track of the top.

The top is an L. The array is 4 x 4 tiles with 10.8 um channels, so the tile
pitch is 99.36 um and the array is 386.64 um square. It sits at (30.24,
146.88), and the strips around it keep fixed widths, so the outline follows
the tile:

.. list-table::
   :header-rows: 1

   * - region
     - extent (um)
     - contents
   * - die
     - 424.656 x 561.6
     - bounding box of the L
   * - west strip
     - x 0 to 30.24
     - A and instruction pins, input registers, decoder, broadcast, west skew, reset, scan inputs
   * - north strip
     - y 533.52 to 561.6
     - B pins, input registers, permutation, north skew, ``clk`` and ring inputs
   * - array
     - x 30.24 to 416.88, y 146.88 to 533.52
     - 16 tiles ``u_tile_R_C`` in R0, tile (R, C) at (30.24 + 99.36 C, 146.88 + 99.36 (3 - R))
   * - C band
     - y 131.76 to 146.88
     - C feed registers under each column
   * - south strip
     - x 0 to 317.52, y 0 to 146.88
     - drain, D pins on the notch's west-facing edge, ``ring_out``
   * - east margin
     - x 416.88 to 424.656
     - scan outputs of the array chains
   * - notch
     - x 317.52 to 424.656, y 0 to 131.76
     - blocked for placement and routing on every layer; C pins on its north-facing edge, D pins on its west-facing edge

The notch is 25.2% of the die's width and 23.5% of its height, and its west
edge is the east edge of tile column 2, so tile column 3 overhangs it. The D
values of columns 6 and 7 therefore run west along the C band to the drain.
Channels hold no logic. Only the clock tree's buffers at the center crossing
and the four quadrant-center crossings, taps and fill may stand in them.

The outline is frozen with the RTL (commit ``83b55f6``): tile 88.56 um
square, die 424.656 x 561.6 um, notch x 317.52 to 424.656 um and y 0 to
131.76 um.

Edge clearance
~~~~~~~~~~~~~~

Every cell lies inside the outline, which is the tile's square or the top's
L. Every wire, via and supply shape that the flow draws keeps at least half its
layer's minimum spacing back from each edge of the outline, the outer edges
and the notch's two inner edges alike, so that a neighbour that keeps the same
half spacing can be abutted legally. Pin shapes are the only exception, and
the part of a wire that lies within a pin shape of the same net on the same
layer counts as the pin. The integration notes name no supply strap that joins
the chip's grid at an edge, so no strap is excepted. The shapes inside cells
(standard cells, fill, and the tile's own layout as seen from the top) are not
drawn by the flow, and cells are held only to lie inside the outline. Distances
are taken along x and y, so the band turns the notch's inner corner as a
square.

=====  ========  ==========  ====================  ==============
layer  LEF (um)  rule        minimum spacing (um)  clearance (um)
=====  ========  ==========  ====================  ==============
M1     0.018     M1.S.1      0.018                 0.009
M2     0.018     M2.S.1      0.018                 0.009
M3     0.018     M3.S.1      0.018                 0.009
M4     0.024     M4.S.1      0.024                 0.012
M5     0.024     M5.S.1      0.024                 0.012
M6     0.032     M6.S.1      0.032                 0.016
M7     0.032     M7.S.1      0.032                 0.016
M8     0.040     M8.S.1      0.040                 0.020
M9     0.040     M9.S.1      0.040                 0.020
V1     0.018     V1.S.1      0.018                 0.009
V2     0.018     V2.S.1      0.018                 0.009
V3     0.034     V3.S.1      0.018                 0.009
V4     0.034     V4.S.1-2-3  0.033                 0.0165
V5     0.034     V5.S.1-2-3  0.033                 0.0165
V6     0.034     V6.S.1-2-3  0.045                 0.0225
V7     0.046     V7.S.1-2-3  0.045                 0.0225
V8     0.057     V8.S.1-2    0.057                 0.0285
V9     0.057     V9.S.1-2    0.057                 0.0285
=====  ========  ==========  ====================  ==============

The LEF column is the minimum spacing of the ASAP7 technology LEF, which is
the layer's SPACING, the smallest entry of the spacing table on M8 and M9, and
the DEFAULT of the LEF58 spacing table on V3 to V6. The rule column names the
minimum-spacing rule of the ASAP7 DRC runset for the layer. Where the two
differ (V3 to V7) the runset's figure is used. Note that the runset asks for
more between line ends, for example 40 nm tip to tip on M4 to M7 (M4.S.2 to
M7.S.2), which this rule does not cover. The floorplan check
(``make floorplan-check``) holds the final layout of each level to the rule.

Hop budgets
-----------

A hop is a register, its output buffer, the tile's output pin, 10.8 um of
channel, the next tile's input pin, its input buffer, the hold mux and the
capturing register. On the placed tile the launching side takes at most 230 ps
at SS (the clock-to-output of a flop with only an inverted output, its
inverter and the output buffer) and the capturing side at most 333 ps plus
42 ps of setup, and the channel under 10 ps. That is 615 ps of the 861.9 ps
left after the 27 ps setup uncertainty. The tile's port budgets split the
period so that a neighbour meeting its output budget also meets this tile's
input budget: output -max 560 ps and input -max 320 ps, whose sum exceeds
861.9 ps by 18 ps. The -min budgets are 0, so hop hold is repaired inside the
capturing tile.

Hold across the channel
~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from flat timing at FF of the sign-off runs of the
build of commit ``693a4b6``, with both levels' netlists and parasitics. The
worst hop holds by 65.0 ps (B, ``u_tile_1_1`` to ``u_tile_2_1``), and the
worst of the other bundles by 67.6 ps (D), 69.6 ps (C) and 71.1 ps (A). The
scan chains that cross from tile to tile hold by 51.7 ps at their SI pins.
Inside a tile the worst hold path keeps the tile's own +9.4 ps. All times are
in ps from the ``clk`` port, launch early and capture late under the 5%
derates.

===========================================  ==================  ==================
worst path at FF                             B hop               scan crossing
===========================================  ==================  ==================
launching register clock (early)             280.2               277.3
clock to output (QN)                         27.6                28.6
output inverter and buffer                   30.0                18.3 (buffer)
channel wire and pins                        0.6                 0.7
next tile's input buffer                     17.3                17.8
hold buffers in the capturing tile           23.0                33.4
hold mux (AO32)                              9.4                 none
data arrival                                 388.2               376.0
capturing register clock (late)              320.8               319.5
hold uncertainty                             +8.0                +8.0
clock reconvergence credit                   -10.1               -10.1
library hold time                            +4.5                +6.8
required                                     323.2               324.3
slack                                        +65.0               +51.7
===========================================  ==================  ==================

The tile-to-tile spread of clock arrival costs the hop almost nothing. At FF
the tile clock pins lie within 1.2 ps of each other and the tiles' mean
register arrivals within 1.7 ps (298.7 to 300.4 ps nominal), and the two
registers of the worst hop arrive at 300.8 and 300.3 ps nominal. The clock
side of the hold check is spent on the derates below the top's center buffer,
the last point that launch and capture share: the late capture trails the
early launch by 40.6 ps, and reconvergence returns 10.1 ps of it. With the
uncertainty and the hold time, the check asks for 43.1 ps, and the hop's data
path gives 108.1 ps, of which the channel is 0.6 ps. The capturing tile's
hold buffers were placed against the 0 ps input budget, under which the same
endpoint holds by 21.7 ps in the tile's own sign-off. In place the launching
side adds 58.3 ps from its register's clock to the next tile's input buffer,
which that budget leaves out. The rest of the check in place takes back
15.0 ps, about 10 ps of it in the derates on the top's two branches from the
center buffer to the tiles.

Clocking
--------

``clk`` enters on the north edge above the array's center. The top's tree is
an H-tree to the array's center, then to the four quadrant centers, then to
the sixteen tile clock pins, with buffers only at the center crossing and the
four quadrant-center crossings of the channels, and trunk wires on M6 and M7
at double width and spacing. The top's own registers hang on a separate
branch, balanced to the tiles' mean sink arrival. Each tile has one tree from
its center pin, with a chain of root buffers that sets its latency.

========================================  ====================  =======================================
figure (SS)                               limit                 plan
========================================  ====================  =======================================
tile pin to every tile register           220 to 300 ps,        244 to 255 ps nominal, derated
                                          early and late with   224 to 276 ps under the tile's own
                                          5% derate             driver
skew inside a tile                        at most 80 ps         52 ps derated spread
``clk`` to every sink in the block        at most 590 ps        about 550 ps
skew across the block                     at most 100 ps        tile pins matched within 15 ps
========================================  ====================  =======================================

The window applies to register clock pins. The tile's 80 clock gates sit one
gate delay ahead of the registers behind them (150 to 209 ps derated) and are
reported apart. The slew at a tile's clock pin in the top is slower than under
the tile's own driver and adds up to about 18 ps in place, which is why the
tile aims 5 ps below the middle of its window.

Power
-----

The tile has M1 and M2 followpin rails joined straight to M5 straps every
2.16 um, and its M5 straps are its power pins. The top has M1 and M2 rails
with M5 straps in the strips, M6 and M7 straps over the whole die that drop
onto the tiles' M5 straps, and M8 and M9 straps above. M8 and M9 carry power
only. The static drop limit of 3% per rail is shared as 1.0% in the tile and
2.0% at the top, because the drops add. The top's drop is judged with feed
points on its M9 straps under bumps on a 40 um grid, not along whole straps,
so that it measures the grid.

Sizes
-----

===============================  ===========  ===========================
item                             plan         this design
===============================  ===========  ===========================
tile cells                       24,000       31,431 routed (28,853 synthesized)
tile flops                       2,800        5,068
top cells of its own             15,000       13,883 synthesized, 23,637 placed
cells in all                     about 400k   526,533 placed
SLVT share                       35% at most  4.8% (tile), 0.6% (top)
===============================  ===========  ===========================

The tile's flops are the main difference from the plan. The accumulate loop
holds two 95-bit operands and a 95-bit result, which the plan counted as FP32
wide (run record ``runs/01-depth-choice.rst``).
