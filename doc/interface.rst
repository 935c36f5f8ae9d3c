Durgapurite-MXU interface
=========================

This note gives what is seen at the ports and registers of ``mxu``. Every
number that a testbench needs is here. Times count in cycles of ``clk`` unless
they name ``ring_clk``. Cycle X ends at rising edge X: an input in cycle X is
the value sampled at edge X, and an output in cycle X is the value that a
register samples at edge X. The same holds for ``ring_clk``. The block is
built with ``DOT_DEPTH`` = 2, and the figures for the depth-4 build, which is
kept as a variant of the package, are given beside them.

Ports
-----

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
``scan_in[20:0]``          in     west                            ``shift``, 40% of 10 ns
``scan_out[20:0]``         out    east                            ``shift``, 40% of 10 ns
=========================  =====  ==============================  ============================

Budgets count from the mean clock arrival at the registers. Inputs are driven
by ``BUFx2_ASAP7_75t_L`` (clocks by ``BUFx8_ASAP7_75t_L``) and outputs carry
5 fF. ``clk`` and ``ring_clk`` are asynchronous to each other.

Products
--------

A product computes D = C + A B with A of 16x32, B of 32x16 and C, D of 16x16,
all FP8 inputs and FP32 C and D. The output is split into four passes. Pass
``p`` covers output rows ``8*(p>>1)`` to ``8*(p>>1)+7`` and columns
``8*(p&1)`` to ``8*(p&1)+7``.

A product has 32 operand beats, b = 0 to 31. Beat b belongs to pass
``p = b mod 4`` and k-step ``s = b div 4`` (0 to 7), and carries k indices
``4s`` to ``4s+3``:

====  ===========  ==============  ============  ====================
pass  output rows  output columns  quadrant      beats
====  ===========  ==============  ============  ====================
0     0 to 7       0 to 7          upper left    0, 4, 8, ... 28
1     0 to 7       8 to 15         upper right   1, 5, 9, ... 29
2     8 to 15      0 to 7          lower left    2, 6, 10, ... 30
3     8 to 15      8 to 15         lower right   3, 7, 11, ... 31
====  ===========  ==============  ============  ====================

Within a beat:

* ``a_data[32*r + 8*j +: 8]`` is ``A[8*(p>>1) + r][4*s + j]`` for row lane r
  and j = 0 to 3.
* ``b_data[32*c + 8*j +: 8]`` is ``B[4*s + j][8*(p&1) + c]`` for column lane c.

A product starts with a cycle in which ``a_valid`` is 1, the core accepts
beats, and no other product is in progress. That cycle is T, and beat b of the
product is the one at the ports in cycle ``T + 2b`` (``T + b`` at depth 4). The
product occupies 64 cycles (32 at depth 4), and a new product can start in the
first cycle after them or any later cycle.

Inside a product:

* The beat cycles are beats whatever the valids say. In a beat cycle, A lanes
  are used only when ``a_valid`` is 1 and B lanes only when ``b_valid`` is 1.
  A lane that is not valid counts as the byte 0x00 (+0) in its products, so a
  missing A beat against a B infinity gives NaN, as the arithmetic rules say.
* The operand ports cannot pause a product. A collector that has no beat ready
  in its beat cycle sends it with the valid at 0, and the beat counts as zero
  lanes. A beat sent after its cycle belongs to whatever the core takes in
  that cycle, which is a later beat or the start of the next product. The
  product's beat cycles, its C bounds and its D cycles all count from T, so a
  gap in the operand beats moves none of them.
* At depth 2, ``a_valid`` and ``b_valid`` in the cycles between beat cycles
  are ignored, with their data. This is the rate rule, and a beat sent there
  is dropped.
* ``a_instr`` is read in cycle T only.

Outside a product, ``b_valid`` alone is ignored.

Instruction word
~~~~~~~~~~~~~~~~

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

The broadcast copies one block of A row lanes across the others.
``bcast_size`` sets the block size ``n`` (8, 4, 2 or 1 lanes for 0 to 3), and
the beat holds ``8/n`` blocks. Lane r takes the 32 bits of lane
``n*k + (r mod n)``, where ``k = bcast_block mod (8/n)`` is the selected block.
The table gives the source lane of each row lane r:

==============  ===============  ======================
``bcast_size``  ``bcast_block``  source of lanes 0 to 7
==============  ===============  ======================
0               any              0 1 2 3 4 5 6 7
1               even             0 1 2 3 0 1 2 3
1               odd              4 5 6 7 4 5 6 7
2               0 or 4           0 1 0 1 0 1 0 1
2               1 or 5           2 3 2 3 2 3 2 3
2               2 or 6           4 5 4 5 4 5 4 5
2               3 or 7           6 7 6 7 6 7 6 7
3               k                k in every lane
==============  ===============  ======================

The B permutation works on four lane groups of two column lanes each (group g
is lanes 2g and 2g+1). Lane c takes lane ``src(c)``:

===========  ======================  ============================================
pattern      source of lanes 0 to 7  ``src(c)``
===========  ======================  ============================================
0            0 1 2 3 4 5 6 7         c (unchanged)
1            0 1 2 3 0 1 2 3         ``c mod 4`` (lower half copied to the upper half)
2            4 5 6 7 4 5 6 7         ``4 + (c mod 4)`` (upper half copied to the lower half)
3            2 3 4 5 6 7 0 1         ``(c + 2) mod 8`` (each group takes the next one)
4            0 1 0 1 0 1 0 1         ``c mod 2`` (group 0 copied to all four)
5            2 3 2 3 2 3 2 3         ``2 + (c mod 2)`` (group 1 copied to all four)
6            4 5 4 5 4 5 4 5         ``4 + (c mod 2)`` (group 2 copied to all four)
7            6 7 6 7 6 7 6 7         ``6 + (c mod 2)`` (group 3 copied to all four)
===========  ======================  ============================================

Both act on every beat of the product, after the valids have zeroed lanes.
The ring's ``CONFIG`` register can turn either off or override the formats.

C and D
-------

A product takes 32 C beats and gives 32 D beats, both in row-major order of
the 16x16 matrix. Beat j (0 to 31) carries row ``i = j >> 1`` and columns
``8*(j&1)`` to ``8*(j&1)+7``: ``c_data[32*c +: 32]`` is ``C[i][8*(j&1) + c]``
and ``d_data[32*c +: 32]`` is ``D[i][8*(j&1) + c]``. Beat j serves pass
``p = 2*(i>>3) + (j&1)`` in array row ``r = i & 7``.

The core counts C beats modulo 32 from reset, so every product must get
exactly 32 C beats, in order. A C beat is taken when ``c_valid`` is 1 and the
core accepts beats.

C lead
~~~~~~

C beat j of a product must be taken early enough for the element that reads it
first and late enough for the previous product's last read of the same
register. With T the product's first cycle and T' the previous product's:

=================  ==============================  ==============================
depth              C beat j taken no later than    and no earlier than
=================  ==============================  ==============================
2                  ``T + 2p + 2r - 3``             ``T' + 2p + 2r + 5``
4                  ``T + p + 2r - 4``              ``T' + p + 2r + 4``
=================  ==============================  ==============================

When the 32 C beats of a product are sent in consecutive cycles L cycles ahead
of the product (C beat j in cycle ``T + j - L``), these bounds give the lead
window for products back to back:

==========  ===========
depth       lead L
==========  ===========
2           15 to 58
4           18 to 28
==========  ===========

A C beat outside its bounds is still taken and lands all the same. Element
(r, c) uses the last C beat of its pass and row taken no later than
``T + 2p + 2r - 3 + c`` (``T + p + 2r - 4 + c`` at depth 4), so a beat that
is late leaves the elements that read before it with the previous value, and
a beat that is early replaces the value that elements of the previous product
have still to read.

D
~

D beat j of the product that started in cycle T is at the ports in cycle
``T + 86 + j`` (``T + 56 + j`` at depth 4), with ``d_valid`` = 1. The last D
beat therefore leaves 55 cycles after the last operand beat (56 at depth 4),
against the limit of 64. ``d_valid`` is 0 in every other cycle, and
``d_data`` is zero whenever ``d_valid`` is 0. There is no back-pressure.

Arithmetic
----------

Each element of D is ``round(... round(round(C + S0) + S1) ... + S7)``, where
``Sk`` is the exact sum of the four products of k-step k. The rules are those
of the specification's Arithmetic section, and the reference model in
``model/`` computes them bit for bit.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. A
reset of either domain alone does not stop the other. ``ring_clk`` must run
while ``ring_rst_n`` is low, with at least two rising edges before ``rst_n``
rises.

Core reset
~~~~~~~~~~

If ``rst_n`` rises between rising edges E0 and E1 of ``clk``, the first beat
that the core takes, operand or C, is the one at the ports at edge E19. Beats
at E18 and earlier, and every beat while ``rst_n`` is low, are ignored. After
the reset:

* no product is in progress, and the next ``a_valid`` starts a product;
* the C beat count is 0;
* ``d_valid`` is 0 from the first rising edge of ``clk`` after ``rst_n``
  falls, so no D beat of a product that had not finished draining leaves the
  block after that edge (the beat at the ports when ``rst_n`` falls stays
  there until the edge), and ``d_valid`` stays 0 until the first D beat of
  the first product after the reset;
* the active configuration is the reset value of ``CONFIG`` until the core
  has loaded the ring's ``CONFIG`` again. A core reset asks the ring node to
  send its ``CONFIG`` value once more, whatever the state of a transfer, and
  the core loads it at its first product boundary after the word arrives. A
  write that the ring had taken before the reset is therefore never lost, and
  no write needs repeating after a core reset. A product that starts before the
  reload, as early as edge E19, uses either the reset value or the ring's
  value, and the same one for all of its beats. Which of the two it gets is
  free, because it depends on the length of the reset and on the phase of
  ``ring_clk``.
* the C staging registers are not reset (unknown after power-up). Of the C
  beats taken before ``rst_n`` falls, the one taken at the last rising edge of
  ``clk`` before the fall is lost, and every earlier one still lands, up to
  nine cycles after the fall. An element that reads before a C beat of its own
  product has landed uses the last C beat that landed.

Ring reset
~~~~~~~~~~

If ``ring_rst_n`` rises between rising edges R0 and R1 of ``ring_clk``, the
first flit taken is the one at ``ring_in`` at edge R3. Flits in the ring node
are lost. ``ring_out_valid`` is 0 from the first rising edge of ``ring_clk``
after ``ring_rst_n`` falls (the flit at ``ring_out`` when ``ring_rst_n`` falls
stays there until that edge) until a flit taken after the reset leaves. The
ring's ``CONFIG`` returns to 0x0003, and once any transfer in progress has
finished the ring sends that value to the core, which loads it at its next
product boundary. A transfer that the reset interrupted may or may not take
effect before that, so the core ends with the reset value either way.
Operand traffic continues throughout with the active configuration.

Reset in test mode
~~~~~~~~~~~~~~~~~~

``test_mode`` is static, and may change only while both resets are low. At 1
the pin resets reach the core and the ring node without their synchronizers,
so each domain leaves reset at the edge of its pin. A reset then acts only at
rising edges of its clock, so it must stay low across at least one of them.
If ``rst_n`` rises between E0 and E1, the first beat that the core takes is
the one at E17, two edges earlier than at ``test_mode`` 0. If ``ring_rst_n``
rises between R0 and R1, the first flit taken is the one at R1. The products,
the D beats and the ring's accesses that follow are those of the sections
above.

Configuration ring
------------------

The ring is a daisy chain of register nodes on ``ring_clk``, and this block is
one node. A flit taken at ``ring_in`` leaves at ``ring_out`` one ``ring_clk``
cycle later, changed as below. ``ring_out_data`` is zero while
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
value after the access.

=========  ========  ======  ========  ======================================================
address    name      access  reset     fields
=========  ========  ======  ========  ======================================================
0x00       ``ID``    R       0x4D58    identification; writes ignored
0x01       CONFIG    R/W     0x0003    [0] broadcast enable, [1] permutation enable,
                                       [2] format override, [3] A format, [4] B format;
                                       [15:5] read 0
0x02       STATUS    R       0x0000    [0] transfer pending, [1] last write dropped;
                                       writes ignored
other                R       0x0000    writes ignored
=========  ========  ======  ========  ======================================================

With format override set, the A and B formats of every product come from
``CONFIG[3]`` and ``CONFIG[4]`` in place of the instruction word. With
broadcast or permutation enable clear, ``bcast_size`` or ``b_pattern`` counts
as 0.

Where requests meet
-------------------

=====================================================  =============================================================
case                                                   outcome
=====================================================  =============================================================
CONFIG write while products run                        The core loads the word when no product is in progress, or
                                                       from the cycle of a product's last beat to its last cycle, so
                                                       each product uses one configuration, old or new, for all its
                                                       beats. Which one a product started during the transfer gets
                                                       is free. A product whose cycle T comes after STATUS[0] reads 0
                                                       uses the new one.
CONFIG write while STATUS[0] is 1                      Dropped. STATUS[1] is set and stays set until a CONFIG write
                                                       is taken. The response carries the ring's held word, not the
                                                       write data, so the master sees the refusal in the response as
                                                       well.
CONFIG writes on consecutive ``ring_clk`` cycles       The first is taken, and the second is dropped as above, since
                                                       STATUS[0] is 1 from the first write on. The held word never
                                                       changes while a transfer is pending.
Read of CONFIG during a transfer                       Returns the ring's held word, the new value.
STATUS[0]                                              1 from the write until the acknowledge has come back and been
                                                       released, from the release of ``ring_rst_n`` until the
                                                       resend of the reset value is acknowledged, and from the fourth
                                                       rising edge of ``ring_clk`` after ``rst_n`` falls until the
                                                       acknowledge of the core's reload after its reset has come back
                                                       and been released. Before that fourth edge it may read either
                                                       value. A transfer pending at the fall can serve as that reload
                                                       and end before the fourth edge, and STATUS[0] is then 0 from
                                                       its end. Once STATUS[0] reads 0 at or after that edge, the
                                                       core's active configuration is the ring's ``CONFIG``. With no
                                                       reset, STATUS[0] reads 0 at most 8 ``ring_clk`` cycles and 4
                                                       ``clk`` cycles after the write's edge, plus the core's wait for a
                                                       product boundary, which is at most 62 ``clk`` cycles (31 at
                                                       depth 4).
Core reset during a CONFIG transfer                    The transfer completes, and the core loads the ring's
                                                       ``CONFIG`` after its reset. No write is lost, whatever the
                                                       reset's length or the handshake's phase.
Ring reset during a CONFIG transfer                    The ring's ``CONFIG`` returns to 0x0003, the written word may
                                                       or may not reach the core first, and the core ends with
                                                       0x0003 (see Ring reset).
Product at E19 after a core reset, ring's ``CONFIG``   Uses the reset value or the ring's value for all its beats.
not the reset value                                    Which one is free (see Core reset).
Operand or C beat in the cycles of a core reset        Ignored (see Core reset).
C beats of the next product during the current one     Taken. Inside their bounds they land after the current
                                                       product's last read.
``a_valid`` between beat cycles at depth 2             Ignored with its data.
``a_valid`` inside a product                           Part of the product, never a new product.
Ring flit during a ring reset                          Ignored.
=====================================================  =============================================================
