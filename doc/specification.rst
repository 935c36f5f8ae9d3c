Durgapurite-MXU specification
=============================

Durgapurite-MXU is the batched FP8 matrix core of a GPU SIMD unit. It runs
16x16x32 FP8 matrix products on an 8x8 output-stationary array of elements at
1.125 GHz (888.9 ps) at the SS corner of ASAP7. The array is built from sixteen
copies of one hardened tile, ``mxu_tile``, each holding a 2x2 group of
elements. The top level, ``mxu``, holds the instruction decoder, the operand
broadcast and permutation, the edge skew registers, the C feed and D drain, and
the configuration ring. There are no SRAM macros.

Each element forms a dot product of ``DOT_DEPTH`` = 4 FP8 pairs per cycle,
summed exactly, and adds it into one of four FP32 accumulators with a single
round-to-nearest-even. The four accumulators belong to four passes that
interleave cycle by cycle, so one 16x16 output is computed as four 8x8 passes.
A moves east, B moves south, C (the initial accumulator values) shifts north
and D (the results) shifts south.

==========================  =========================================
quantity                    value
==========================  =========================================
dot depth ``DOT_DEPTH``     4 (``mxu_pkg``)
A beat                      8 row lanes x 4 FP8 = 256 bits, with a 32-bit instruction word
B beat                      8 column lanes x 4 FP8 = 256 bits
C and D beats               8 FP32 = 256 bits, one value per array column
product                     16x16x32, 32 operand beats, 32 C beats, 32 D beats
issue rate                  one product every 32 cycles
sustained rate              256 MACs per cycle
last operand beat to last D beat   56 cycles (limit 64)
==========================  =========================================

Top-level ports
---------------

=========================  =====  ==============================  ============================
port                       dir    edge                            clock, budget (``func``)
=========================  =====  ==============================  ============================
``clk``                    in     north, centered on the array    core clock, 888.9 ps
``rst_n``                  in     west                            asynchronous, active low
``test_mode``              in     west                            static
``a_valid``                in     west                            ``clk``, input 400 ps
``a_instr[31:0]``          in     west                            ``clk``, input 400 ps
``a_data[255:0]``          in     west                            ``clk``, input 400 ps
``b_valid``                in     north                           ``clk``, input 400 ps
``b_data[255:0]``          in     north                           ``clk``, input 400 ps
``c_valid``                in     notch, north-facing edge        ``clk``, input 330 ps
``c_data[255:0]``          in     notch, north-facing edge        ``clk``, input 330 ps
``d_valid``                out    notch, west-facing edge         ``clk``, output 330 ps
``d_data[255:0]``          out    notch, west-facing edge         ``clk``, output 330 ps
``ring_clk``               in     north                           ring clock, 5 ns
``ring_rst_n``             in     north                           asynchronous, active low
``ring_in_valid``          in     north                           ``ring_clk``, input 2.0 ns
``ring_in_data[31:0]``     in     north                           ``ring_clk``, input 2.0 ns
``ring_out_valid``         out    south, at the input's x         ``ring_clk``, output 2.0 ns
``ring_out_data[31:0]``    out    south, at the input's x         ``ring_clk``, output 2.0 ns
``scan_en``                in     west                            static in ``func``
``scan_in[20:0]``          in     west                            shift, 40% of 10 ns
``scan_out[20:0]``         out    east                            shift, 40% of 10 ns
=========================  =====  ==============================  ============================

Budgets count from the mean clock arrival at the registers. Inputs are driven
by ``BUFx2_ASAP7_75t_L`` (clocks by ``BUFx8_ASAP7_75t_L``) and outputs carry
5 fF.

Products
--------

A product computes D = C + A B with A of 16x32, B of 32x16 and C, D of 16x16.
The output is split into four passes. Pass ``p`` covers output rows
``8*(p>>1)`` to ``8*(p>>1)+7`` and output columns ``8*(p&1)`` to
``8*(p&1)+7``. Element (r, c) of the array (row r from the north, column c
from the west) holds output ``D[8*(p>>1)+r][8*(p&1)+c]`` of pass ``p``.

A product has 32 operand beats, numbered b = 0 to 31. Beat b belongs to pass
``p = b mod 4`` and k-step ``s = b div 4`` (0 to 7), and carries k indices
``4s`` to ``4s+3``:

* ``a_data[32*r + 8*j +: 8]`` is ``A[8*(p>>1) + r][4*s + j]`` for row lane r
  and j = 0 to 3.
* ``b_data[32*c + 8*j +: 8]`` is ``B[4*s + j][8*(p&1) + c]`` for column lane c.

The beats of a product occupy 32 consecutive cycles. A product starts with an
accepted beat whose ``a_valid`` is 1 in a cycle that is not inside another
product, and the 31 cycles after it are its beats 1 to 31 whatever the valids
say. Inside a product, A lanes are used only when ``a_valid`` is 1 and B lanes
only when ``b_valid`` is 1, and otherwise they count as zero. Such a missing
beat adds an exact +0 to every element of its pass, which turns a -0
accumulator into +0. ``b_valid`` alone, outside
a product, is ignored. A new product can start in the cycle after the last beat
of the previous one, or any later cycle.

Instruction word
~~~~~~~~~~~~~~~~

``a_instr`` is read with beat 0 of each product and ignored on every other beat.

=======  ================  ==========================================================
bits     field             meaning
=======  ================  ==========================================================
0        ``a_format``      0 = E4M3, 1 = E5M2, for every A value of the product
1        ``b_format``      0 = E4M3, 1 = E5M2, for every B value of the product
3:2      ``bcast_size``    A-block broadcast: 0 none, 1 blocks of 4 lanes, 2 blocks of 2, 3 blocks of 1
6:4      ``bcast_block``   block whose lanes are copied; only the low bits that index a block are used
9:7      ``b_pattern``     B lane-group permutation
31:10    reserved          ignored
=======  ================  ==========================================================

The broadcast copies one block of A row lanes across the others. With block
size ``n`` = 8, 4, 2 or 1 (``bcast_size`` 0 to 3), lane r takes the 32 bits of
lane ``n*k + (r mod n)``, where ``k = bcast_block mod (8/n)``. With size 0 the
beat is unchanged.

The B permutation works on four lane groups of two column lanes each (group g
is lanes 2g and 2g+1). Lane c takes lane ``src(c)``:

===========  ===================================================
pattern      ``src(c)``
===========  ===================================================
0            c (unchanged)
1            ``c mod 4`` (lower half copied to the upper half)
2            ``4 + (c mod 4)`` (upper half copied to the lower half)
3            ``(c + 2) mod 8`` (groups rotated down by one)
4 to 7       ``2*(pattern-4) + (c mod 2)`` (group pattern-4 copied to all four)
===========  ===================================================

The broadcast and the permutation act on every beat of the product, and the
``CONFIG`` register of the ring can turn either off (see Configuration ring).

C and D order
~~~~~~~~~~~~~

A product takes 32 C beats and gives 32 D beats, both in row-major order of
the 16x16 matrix. Beat j (0 to 31) carries row ``i = j >> 1`` and columns
``8*(j&1)`` to ``8*(j&1)+7``: ``c_data[32*c +: 32]`` is ``C[i][8*(j&1) + c]``
and ``d_data[32*c +: 32]`` is ``D[i][8*(j&1) + c]``. Beat j therefore serves
pass ``p = 2*(i>>3) + (j&1)`` in array row ``r = i & 7``.

The core counts C beats modulo 32 from reset, so every product must get exactly
32 C beats. A product whose C beats were not sent uses whatever the C staging
registers hold.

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

An element's stages, each one clock cycle:

=========  =====================================================================
stage      work
=========  =====================================================================
H          hop registers for A, B and the A control, behind the hold mux only
M          FP8 decode, four exact products, exponent sums, special flags
S1         alignment of each product into the 67-bit window
S2         exact sum of the four aligned products
L1         read the pass's accumulator (or its C staging value at k-step 0), unpack, compare exponents
L2         align the smaller operand, sticky
L3         add, leading-zero count
L4         normalize, round, flush, overflow, NaN and infinity, write the accumulator
=========  =====================================================================

If beat b is in the element's H registers in cycle h, its L1 logic runs in
cycle h+3 and its L4 logic writes the accumulator at the end of cycle h+6. The
next beat of the same pass is in H in cycle h+4 and reads the accumulator in
cycle h+7, the cycle after the write, so the loop has no bypass and cannot be
pipelined further. At k-step 7, L4 also writes the rounded result into the
pass's D staging register, which holds it from cycle h+7.

Timing of a product
-------------------

Times count in core clock cycles. T is the cycle in which beat 0 of a product
is at the ports (``a_valid`` = 1 at the rising edge that ends cycle T), so beat
b is at the ports in cycle T+b.

===============================================  ================================
event                                            cycle
===============================================  ================================
beat b in the input registers                    T+b+1
beat b after broadcast, permutation and decode   T+b+2
beat b leaving the west and north skew           T+b+3+r (row r), T+b+3+c (column c)
beat b in element (r, c)'s H registers           ``h = T+b+4+r+c``
C staging of pass p read by element (r, c)       T+p+7+r+c
result of pass p in element (r, c)'s D staging   from T+p+39+r+c
D value j, column c, leaving array row 7         T+47+c+j
D beat j at ``d_data``                           T+56+j
===============================================  ================================

The last operand beat is at the ports in cycle T+31 and the last D beat in
cycle T+87, so a product drains in 56 cycles after its last operand beat,
against the limit of 64.

C path and lead
~~~~~~~~~~~~~~~

A C beat taken in cycle t is in the C input registers in cycle t+1, in the C
feed registers under each array column in cycle t+2, and in array row r's
C chain register in cycle ``t+3+(7-r)``. Each C value carries its row and
pass tag. The element whose row matches copies it into the C staging register
of its pass, which holds it from cycle ``t+11-r``.

C beat j of a product (row r, pass p) must therefore be taken no later than
cycle ``T + p + 2r - 4``, so that element (r, 0) finds it at its k-step-0 read,
and no earlier than cycle ``T' + p + 2r + 4``, where T' is the first cycle of
the previous product, so that element (r, 7) has read the previous value. When
the C beats of a product are sent in 32 consecutive cycles, L cycles ahead of
its operand beats (C beat j in cycle T+j-L), the lead L must lie in

    18 <= L <= 28

for products back to back, and may be anything from 18 up when the previous
product started at least ``L - 28`` cycles earlier than back to back.

D path
~~~~~~

The D chain of a column moves one value south each cycle. Element (r, c)
inserts the pass-p result into the chain ``14*(p>>1) + 2*r`` cycles after it
reaches its D staging register, in the chain slot that leaves the array in
row-major order. The drain registers each column once below the array, delays
column c by ``7-c`` cycles so that all eight columns of a beat line up, and
drives ``d_valid`` and ``d_data`` from one output register. ``d_data`` is zero
in every cycle in which ``d_valid`` is 0.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each
is released through a reset synchronizer in its own clock domain. Other
registers with a reset use a synchronous one.

Core reset
~~~~~~~~~~

While ``rst_n`` is low, and for a flush after it rises, the core takes no
operand or C beat. The hop registers have no reset. Instead the top drives
``valid`` = 0 and ``flush`` = 1 into every west and north hop, C chain and D
chain input for 16 cycles, and each hold mux loads while ``flush`` is 1, so
zeros flush every hop, every chain and each element's control state.

If ``rst_n`` rises between rising edges E0 and E1 of ``clk``, the first beat
that the core takes, operand or C, is the one at the ports at edge E19. A beat
at edge E18 or earlier is ignored. After the reset:

* no product is in flight, and the next accepted ``a_valid`` starts beat 0 of
  a new product;
* the C beat count is 0;
* ``d_valid`` is 0 until the first D beat of the first product after reset;
* every D beat of a product whose last D beat had not left before ``rst_n``
  fell is lost;
* the active configuration is the reset value of ``CONFIG``, unless a ring
  transfer was in flight, in which case it completes after the reset and loads
  the written value.

A core reset does not touch the ring side.

Ring reset
~~~~~~~~~~

While ``ring_rst_n`` is low, and until the third rising edge of ``ring_clk``
after it rises, the ring takes no flit and ``ring_out_valid`` is 0. Flits in
flight are lost. The ring's ``CONFIG`` returns to its reset value, and once any
transfer in flight has finished the ring sends that value to the core, which
loads it at its next product boundary. The core keeps running with its active
configuration until then.

Configuration ring
------------------

The ring is a daisy chain of register nodes on ``ring_clk``, and this block is
one node. A flit taken at ``ring_in`` leaves at ``ring_out`` at the next rising
edge of ``ring_clk``, changed as below. ``ring_out_data`` is zero while
``ring_out_valid`` is 0.

=========  ===========  ============================================================
bits       field        meaning
=========  ===========  ============================================================
31         ``write``    1 write, 0 read
30:24      ``hops``     0: this node; 1 to 126: forwarded with hops-1; 127: a response, forwarded unchanged
23:16      ``address``  register address
15:0       ``data``     write data, or the read data in a response
=========  ===========  ============================================================

A flit with ``hops`` = 0 is served and leaves as a response with ``hops`` =
127, the same ``write`` and ``address``, and ``data`` equal to the register's
value after the access (reads and writes alike).

=========  ========  ======  ========  ======================================================
address    name      access  reset     fields
=========  ========  ======  ========  ======================================================
0x00       ``ID``    R       0x4D58    identification
0x01       CONFIG    R/W     0x0003    [0] broadcast enable, [1] permutation enable,
                                       [2] format override, [3] A format, [4] B format
0x02       STATUS    R       0x0000    [0] transfer pending, [1] last write dropped
other      none      R       0x0000    writes ignored
=========  ========  ======  ========  ======================================================

With format override set, the A and B formats of every product come from
``CONFIG[3]`` and ``CONFIG[4]`` in place of the instruction word. With
broadcast or permutation enable clear, the instruction's ``bcast_size`` or
``b_pattern`` is taken as 0.

A write to ``CONFIG`` is held on the ring side and crosses to the core by a
four-phase request and acknowledge, each synchronized in the receiving domain.
The core loads the whole word in a cycle when no product is inside its
decoder, or in the cycle of a product's last beat, so every product uses one
configuration, old or new, for all its beats. ``STATUS[0]`` is 1 from the
write until the acknowledge has returned, and a product whose beat 0 is taken
after ``STATUS[0]`` reads 0 uses the new value. A write to ``CONFIG`` while a
transfer is pending is dropped and sets ``STATUS[1]``, which a taken write
clears. The read-back of ``CONFIG`` is the ring's held word.

Scan and test
-------------

Full scan, with the scan ports declared in the RTL.

=============  ======================================================================
mode           pins
=============  ======================================================================
``func``       ``scan_en`` = 0, ``test_mode`` = 0
``shift``      ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns
=============  ======================================================================

Each tile has four chains (``scan_in[3:0]`` on its west edge, ``scan_out[3:0]``
on its east edge at matching offsets), and the four tiles of a tile row join
into one chain, which gives 16 array chains. The top has four core chains and
one ring chain on ``ring_clk``: ``scan_in[20:0]`` and ``scan_out[20:0]``, array
chains 0 to 15 (tile row R, tile chain k as ``4*R + k``), core chains 16 to 19
and the ring chain 20. Clock gates are ICG cells behind ``mxu_clock_gate``,
whose test enable is ``scan_en``. With ``test_mode`` = 1 the reset
synchronizers pass their pin reset straight through, so resets are controlled
from the pins during test. Reset synchronizer flops are not on the chains.

Tile
----

``mxu_tile`` holds elements (i, j), i and j 0 or 1, local row i from the north
and local column j from the west. Tile ``u_tile_R_C`` holds array rows 2R and
2R+1 and columns 2C and 2C+1, and its ``tile_row`` pins are tied to R at the
top, so that an element knows its array row ``r = 2*tile_row + i`` for the C
tags and the D slots. Per-lane buses are packed with lane 0 in the low bits
(local row i for west and east, local column j for north and south).

==================  =====  =====  ==========================================================
port                dir    edge   contents
==================  =====  =====  ==========================================================
``clk``             in     (center)
``tile_row[1:0]``   in     west   static tile row index
``a_in_data[63:0]``   in   west   A lane of each local row, 32 bits (four FP8)
``a_in_ctrl[15:0]``   in   west   8 control bits of each local row
``a_out_data[63:0]``  out  east   the same, from the hop registers of column j = 1
``a_out_ctrl[15:0]``  out  east
``b_in_data[63:0]``   in   north  B lane of each local column, 32 bits
``b_in_ctrl[3:0]``    in   north  2 control bits of each local column
``b_out_data[63:0]``  out  south
``b_out_ctrl[3:0]``   out  south
``c_in_data[63:0]``   in   south  C chain value of each local column, FP32
``c_in_ctrl[13:0]``   in   south  7 control bits of each local column
``c_out_data[63:0]``  out  north
``c_out_ctrl[13:0]``  out  north
``d_in_data[63:0]``   in   north  D chain value of each local column, FP32
``d_in_ctrl[3:0]``    in   north  2 control bits of each local column
``d_out_data[63:0]``  out  south
``d_out_ctrl[3:0]``   out  south
``scan_en``         in     west
``scan_in[3:0]``    in     west
``scan_out[3:0]``   out    east
==================  =====  =====  ==========================================================

==============  ===============================================================
bundle          control bits, bit 0 first
==============  ===============================================================
A control       valid, flush, first (k-step 0), last (k-step 7), pass[1:0], a_format, b_format
B control       valid, flush
C control       valid, flush, row[2:0], pass[1:0]
D control       valid, flush
==============  ===============================================================

Every output is driven straight from a hop or chain register. The path from a
neighbour's output pin to a register is the wire and the hold mux alone.
``valid`` and ``flush`` bits load every cycle. The data and the other control
bits of a hop load when ``valid`` or ``flush`` is 1 and hold otherwise, and
load zeros while ``flush`` is 1. A D chain register loads the element's own
result in its insertion cycle and its north neighbour's value otherwise.
