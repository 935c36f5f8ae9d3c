Durgapurite-MXU integration notes
=================================

``mxu`` is an L-shaped hard block on ASAP7, 424.656 x 561.6 um, that holds the
batched FP8 matrix core at 1.125 GHz (888.9 ps) at SS. Its array is sixteen
R0 instances of the hardened tile ``mxu_tile`` (88.56 um square) on a 99.36 um
pitch, and the strips around the array hold the top's own logic. The
southeast corner of the bounding box is a notch for the accumulation register
bank. Function and protocol are in the Durgapurite-MXU specification and the
Durgapurite-MXU interface.

A measured figure carries the key of the run that made it, in a ``run``
column or in parentheses, and the keys are listed under Runs at the end.

Block
-----

Outline
~~~~~~~

==============================  ============================================  ==========
item                            value                                         run
==============================  ============================================  ==========
bounding box                    424.656 x 561.6 um, origin at the southwest   B
notch                           x 317.52 to 424.656 um, y 0 to 131.76 um      B
                                (25.2% of the width, 23.5% of the height)
tile array                      x 30.24 to 416.88 um, y 146.88 to 533.52 um   B
orientation                     R0 only
signal and clock routing        M2 to M7 (clock M4 to M7)                     B
supply                          M1 to M9, M8 and M9 carry power only          B
==============================  ============================================  ==========

The notch is blocked for placement and for routing on every metal layer. The
layout keeps the edge clearance rule of the specification (Floorplan, Edge
clearance): every cell lies inside the L, and every wire, via and supply
shape that the flow draws stays at least half its layer's minimum spacing
back from each edge of the L, the notch's two inner edges included. That is
0.009 um on M1 to M3, V1 to V3, 0.012 um on M4 and M5 and up to 0.0285 um on
the upper cuts. Pin shapes are the only exception. The floorplan check of the
final DEF of run C finds no shape inside that clearance, so a bank that keeps
the same half spacing from its own edge can abut the notch. The routing
obstructions reach the inner edges, with a pocket in front of each C and D
pin, and the abstract shows the whole notch free.

The standard cells' own shapes are not drawn by the flow, and two rows of
them meet the inner edges. The rows of the south strip end on the
west-facing edge, so the M1 supply rails inside their end cells reach that
edge. The first row of the C band stands on the north-facing edge, so its
cells' M1 VSS rails, 0.018 um wide and centred on the row boundary, reach
0.009 um across it between x = 317.52 and 423.576 um. A bank abutted to the
notch must therefore keep its M1 0.018 um back from the west-facing edge and
0.027 um back from the north-facing edge. No other layer is affected.

The block must be placed in R0. Its pins and straps follow ASAP7's preferred
directions (M4 and M8 horizontal, M5 and M9 vertical), so a rotated block
would put them across their tracks. Mirrored placements have not been tried.

Pins
~~~~

Each signal pin is 0.024 um wide and 0.288 um deep and sits on a routing
track at the die edge, or at the notch's edge for C and D. West, east and D
pins are on M4, north, south and C pins on M5. The offset is measured from the
die origin along the edge, so it is a y value on the west and east edges and
on the notch's west-facing edge, and an x value on the others. Positions were
read from the final DEF of run B.

========================  ====  ===================  =====  ===================
port                      dir   edge                 layer  offset (um)
========================  ====  ===================  =====  ===================
``clk``                   in    north                M5     223.548
``ring_clk``              in    north                M5     2.988
``ring_rst_n``            in    north                M5     3.420
``ring_in_valid``         in    north                M5     3.852
``ring_in_data[31:0]``    in    north                M5     4.284 to 17.676
``ring_out_valid``        out   south                M5     3.852
``ring_out_data[31:0]``   out   south                M5     4.284 to 17.676
``b_valid``               in    north                M5     45.852
``b_data[255:0]``         in    north                M5     35.004 to 387.516
``a_data[255:0]``         in    west                 M4     528.636 to 158.844
``a_valid``               in    west                 M4     535.500
``rst_n``                 in    west                 M4     535.932
``test_mode``             in    west                 M4     536.364
``scan_en``               in    west                 M4     536.796
``a_instr[31:0]``         in    west                 M4     538.092 to 551.484
``scan_in[15:0]``         in    west                 M4     522.636 to 158.124
``scan_in[20:16]``        in    west                 M4     see Scan
``scan_out[20:0]``        out   east                 M4     see Scan
``c_valid``               in    notch, north-facing  M5     328.092
``c_data[255:0]``         in    notch, north-facing  M5     328.428 to 414.108
``d_valid``               out   notch, west-facing   M4     127.308
``d_data[255:0]``         out   notch, west-facing   M4     126.828 to 4.428
========================  ====  ===================  =====  ===================

Ranges run from bit 0 to the highest bit. Each ``a_data`` bit is level with
the tile pin that its lane reaches after the west skew, so lane 0 is at the
north end, and each ``b_data`` bit stands above the tile pin of its lane, with
lane 0 at the west end. C pins are 0.336 um apart and D pins 0.48 um apart,
column 0 first. ``clk`` is 0.012 um from the array's vertical centre line.

Power
~~~~~

The block's supply pins are its M9 straps, 39 vertical straps a net, 1.6 um
wide on a 10.8 um pitch a net, with VSS at x = 3.78 + 10.8 k um and VDD at
x = 9.18 + 10.8 k um (k = 0 to 38). The straps above the notch's width start
just north of it, at y = 132.6 um. M8 below has 52 horizontal straps a net
of the same width and pitch, with VSS at y = 3.78 + 10.8 k um and VDD at
y = 9.18 + 10.8 k um. M7 (0.544 um on 4.32 um) and M6 (0.288 um on 2.16 um)
run over the whole die outside the notch, and the M6 straps land on the
tiles' M5 straps.

The top's static drop was computed with ideal sources at bumps on a 40 um
grid centred on the die, 10 columns and 14 rows from (32.328, 20.8) um, with
VDD and VSS alternating in a checkerboard and each bump feeding the nearest
M9 strap of its net. Six grid sites fall over the notch, so each rail had 67
feed points. A bump plan that feeds the M9 straps more sparsely than this needs a
new drop run with its own points.

The 3% drop limit per rail is shared between the levels because their drops
add. Percentages are of 0.70 V.

==========  =====  ====================  ====================  ================================  =====
level       share  VDD                   VSS                   feed points a rail                run
==========  =====  ====================  ====================  ================================  =====
tile        1.0%   0.141% (0.99 mV)      0.134% (0.94 mV)      820, where top M6 lands on M5     T
top         2.0%   1.269% (8.89 mV)      1.332% (9.33 mV)      67, bumps on the 40 um grid       B
sum         3.0%   1.41%                 1.47%                                                   T, B
==========  =====  ====================  ====================  ================================  =====

Clock
~~~~~

``clk`` is assumed to be driven by ``BUFx8_ASAP7_75t_L`` at the pin, and so is
``ring_clk``. The top's tree is an H-tree from the pin to the array's centre,
to the four quadrant centres and to the sixteen tile clock pins, with the
top's registers on their own branches balanced to the tiles' mean arrival.
Arrivals below are from the ``clk`` pin, with the driver's delay included.

===============================================  ==============  ==============  ======
figure                                           SS              FF              run
===============================================  ==============  ==============  ======
tile clock pins, nominal arrival (ps)            203.8 to 205.4  147.3 to 148.8  C
insertion delay, latest sink, 5% derate          524.7 ps        336.4 ps        C
skew across the block, nominal register arrival  29.0 ps         47.0 ps         C
spread with derates (not judged)                 96.8 ps         85.2 ps         C
mean arrival at the top's registers              477.3 ps        294.2 ps        B
port registers off that mean, at most            13.5 ps         25.5 ps         B
===============================================  ==============  ==============  ======

The limits are 590 ps for insertion delay and 100 ps for skew. The mean
arrival at the top's own registers (361.7 ps at TT, run B) is the reference
of every ``clk`` port budget. ``ring_clk`` reaches its registers at a mean of
81.8 ps at SS and 51.3 ps at FF (run B). The worst clock slew at TT is 27.0 ps
(run B).

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's own registers.
Inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs carry 5 fF. Setup
uncertainty is 27 ps and hold uncertainty 8 ps, with 5% early and late
derates on cells and wires. Every minimum budget is 0.

===================  ========================================  ============  ===============  =========
interface            ports                                     clock         ``func`` (max)   ``shift``
===================  ========================================  ============  ===============  =========
A and instruction    ``a_valid``, ``a_instr``, ``a_data``      ``clk``       input 400 ps     4.0 ns
B                    ``b_valid``, ``b_data``                   ``clk``       input 400 ps     4.0 ns
C                    ``c_valid``, ``c_data``                   ``clk``       input 330 ps     4.0 ns
D                    ``d_valid``, ``d_data``                   ``clk``       output 330 ps    4.0 ns
reset and test       ``rst_n``, ``scan_en``, ``test_mode``     ``clk``       input 444.45 ps  4.0 ns
core, array chains   ``scan_in[19:0]``, ``scan_out[19:0]``     ``clk``       444.45 ps        4.0 ns
ring                 ``ring_in_*``, ``ring_rst_n``,            ``ring_clk``  2.0 ns           4.0 ns
                     ``ring_out_*``
ring chain           ``scan_in[20]``, ``scan_out[20]``         ``ring_clk``  2.5 ns           4.0 ns
===================  ========================================  ============  ===============  =========

``clk`` runs at 888.9 ps and ``ring_clk`` at 5 ns in ``func``. Both run at
10 ns in ``shift``, where ``rst_n`` and ``ring_rst_n`` are held at 1. The two
clocks are asynchronous. The CONFIG handshake between them is bounded by a
888.9 ps maximum delay, and hold between them is not checked. The handshake
needs ``clk`` to run at least four cycles per ``ring_clk`` cycle.

Every budget held in run B, whose worst slacks are +54.7 ps for setup at SS
and +11.4 ps for hold at FF.

The SDCs take this reference from ``at_mean_arrival``, a procedure that comes
with the sign-off command and picks the register whose arrival is nearest the
mean. A timer without it can use the mean arrivals above.

Resets
~~~~~~

Each reset is asynchronous at its pin, active low, and released through a
two-flop synchronizer in its own domain. A reset of one domain does not stop
the other. ``ring_clk`` must run while ``ring_rst_n`` is low, with at least
two rising edges before ``rst_n`` rises. The ring node's registers reset
synchronously, so without those edges the core can load a power-up value of
the ring's held word as its configuration, and nothing shows it. Edges count
from the release as the Durgapurite-MXU interface, section Resets, defines
them.

==============  ============  ========================  ===============================  =========================================
reset           domain        released between          first transfer taken             outputs while and after
==============  ============  ========================  ===============================  =========================================
``rst_n``       ``clk``       edges E0 and E1           operand or C beat at edge E19    ``d_valid`` 0 from the first ``clk`` edge
                                                                                         after the fall until the first D beat of
                                                                                         the first product after the reset
``ring_rst_n``  ``ring_clk``  edges R0 and R1           flit at edge R3                  ``ring_out_valid`` 0 from the first
                                                                                         ``ring_clk`` edge after the fall until a
                                                                                         flit taken after the reset leaves
==============  ============  ========================  ===============================  =========================================

Beats at E18 and earlier and flits before R3 are ignored. After a core reset
the core loads the ring's CONFIG again before STATUS[0] reads 0, so no write
needs repeating. A product that starts before that reload, as early as E19,
uses either the reset value or the ring's value for all of its beats. The
bench's ``config_reset`` run starts such a product after core resets of 2 and
80 cycles, and it passed in the bench check of run B. With ``test_mode`` at 1
the synchronizers pass the pin resets straight through, so the first beat is
taken at E17 and the first flit at R1. The ``after_reset`` run checks both
since commit ``47a5409`` (run F). A four-state simulation of the RTL from power-up, with both
resets applied and released, found no unknown value on ``d_valid``,
``d_data``, ``ring_out_valid`` or ``ring_out_data`` (run C).

Configuration ring
~~~~~~~~~~~~~~~~~~

The block is one node of a daisy chain on ``ring_clk`` (200 MHz). A flit
taken at ``ring_in`` leaves at ``ring_out`` one ``ring_clk`` cycle later.
``ring_out`` stands on the south edge at exactly the x of ``ring_in`` on the
north edge (0.000 um apart in run B), so the ring can run straight on to a
block below. The registers (``ID`` 0x4D58, ``CONFIG`` reset 0x0003,
``STATUS``) are given in the Durgapurite-MXU interface, section Configuration
ring.

Scan
~~~~

The block has 21 chains. In ``shift``, ``scan_en`` and ``test_mode`` are 1,
both clocks run at 10 ns (100 MHz) and both resets are held at 1. Clock gates
take ``scan_en`` as their test enable, and the reset synchronizer flops are on
no chain. ASAP7's scan flops have only an inverted output, so a chain can
invert.

========  ==================  ====================  ============  ======  =========  ===
chain     ``scan_in`` y (um)  ``scan_out`` y (um)   clock         flops   inverts    run
========  ==================  ====================  ============  ======  =========  ===
0 to 15   522.636 to 158.124  same as ``scan_in``   ``clk``       5,068   no         C
16        537.228             535.500               ``clk``       1,452   no         C
17        439.548             535.932               ``clk``       1,453   yes        C
18        240.828             536.364               ``clk``       1,453   yes        C
19        136.092             536.796               ``clk``       1,453   yes        C
20        537.660             537.228               ``ring_clk``  50      no         C
========  ==================  ====================  ============  ======  =========  ===

Chain ``4*R + k`` (0 to 15) runs through tile chain k of the four tiles of
tile row R and enters and leaves level with that row's tile scan pins. A full
load of the array chains takes 5,068 shift cycles. The scan shift simulation
passed 128 bits through each of the 21 chains of the routed netlist with no
wrong or unknown bit (run C).

Workload power
~~~~~~~~~~~~~~

Power is taken at TT on the bench's ``workload`` run, back-to-back products
on random operands that sustain 128 MACs a cycle (1,469.1 ns in all, runs T
and B). The activity comes from a simulation without cell delays, so glitch
power is left out.

===============================================  ==========  =====
figure                                           value       run
===============================================  ==========  =====
block                                            201.2 mW    B
sixteen tiles, 11.63 mW each                     186.0 mW    B, T
top's own cells                                  15.2 mW     B
top's clock network                              3.3 mW      B
energy over the run                              295.6 nJ    B
one tile, of which clock 2.09 mW                 11.63 mW    T
===============================================  ==========  =====

Tile
----

This section is for arraying ``mxu_tile`` outside this block. The tile holds a
2x2 group of elements, and its ports and contents are in the
Durgapurite-MXU specification, section Tile.

Placement
~~~~~~~~~

===============================  =======================================================  ===
item                             value                                                    run
===============================  =======================================================  ===
size                             88.56 x 88.56 um (41 steps of 2.16 um)                   T
orientation                      R0 only, as for the block
origin grid                      x a multiple of 0.432 um, y a multiple of 2.16 um
channel and pitch                10.8 um (limit 12 um), 99.36 um                          B
layers inside the tile           M1 to M5, all blocked in the abstract
routing over the tile            M6 and M7, power on M6 to M9
===============================  =======================================================  ===

On the origin grid every tile pin falls on a track of the level above, since
0.432 um is a whole number of sites and M5 tracks and 2.16 um a whole number
of rows and M4 tracks. The abstract blocks M1 to M5 over the whole tile except
a window of about 1 um around the clock pin, where a via from M6 can land.

Hops cross a channel as straight wires on the pins' own layer, with no logic.
In the final DEF of run B all 3,576 hops between neighbouring tiles are
straight, on one layer and one net (run C). The channels hold only taps,
fill and the clock buffers at the tree crossings, and the top's M5 straps are
kept out of them so that the B, C and D hops stay straight.

Each tile's ``tile_row[1:0]`` must be tied to its tile row R, counted from the
north (0 to 3), since the elements use it for C tags and D slots. In this
block the D chain inputs of the north row get zeros with a flush from the
top, and the A, B and C outputs at the array's edges are left open.

Pins
~~~~

Offsets are from the tile's origin, y on the west and east edges and x on
the north and south edges. Edge pins are 0.084 um deep. Positions were read
from the tile's LEF of run T.

======================  =====  =======  =====  ====================
port                    dir    edge     layer  offset (um)
======================  =====  =======  =====  ====================
``clk``                 in     centre   M5     (44.268, 44.280)
``a_in_data[63:0]``     in     west     M4     11.964 to 83.676
``a_in_ctrl[15:0]``     in     west     M4     4.860 to 55.356
``a_out_data[63:0]``    out    east     M4     as ``a_in_data``
``a_out_ctrl[15:0]``    out    east     M4     as ``a_in_ctrl``
``b_in_data[63:0]``     in     north    M5     4.764 to 59.196
``b_in_ctrl[3:0]``      in     north    M5     15.612 to 59.820
``b_out_data[63:0]``    out    south    M5     as ``b_in_data``
``b_out_ctrl[3:0]``     out    south    M5     as ``b_in_ctrl``
``d_in_data[63:0]``     in     north    M5     15.996 to 70.380
``d_in_ctrl[3:0]``      in     north    M5     26.556 to 71.052
``d_out_data[63:0]``    out    south    M5     as ``d_in_data``
``d_out_ctrl[3:0]``     out    south    M5     as ``d_in_ctrl``
``c_in_data[63:0]``     in     south    M5     27.084 to 81.660
``c_in_ctrl[13:0]``     in     south    M5     37.788 to 83.964
``c_out_data[63:0]``    out    north    M5     as ``c_in_data``
``c_out_ctrl[13:0]``    out    north    M5     as ``c_in_ctrl``
``scan_in[3:0]``        in     west     M4     11.244 to 77.676
``scan_out[3:0]``       out    east     M4     as ``scan_in``
``scan_en``             in     west     M4     44.076
``tile_row[1:0]``       in     west     M4     44.268 to 44.460
``VDD``, ``VSS``        inout  straps   M5     see Supply
======================  =====  =======  =====  ====================

Every output sits at its input's offset on the opposite edge, as a hop needs.
The offsets of all 298 outputs equal their inputs' exactly in the LEF of
run T, and in all sixteen instances in the final DEF of run B (4,768 outputs,
0.000 um against a limit of one track, 0.048 um, run C). Each tile chain has 1,267 flops and inverts
(run C).

Clock
~~~~~

``clk`` is a 0.024 x 0.432 um M5 pin at the tile's centre. The tile's own tree
starts there, with a chain of root buffers that sets its latency. The window
from the pin to every register clock pin is 220 to 300 ps at SS with 5% early
and late derates, and the spread inside a tile may be at most 80 ps. The
tile's 80 clock gates sit one gate delay ahead of their registers and are not
in the window.

==========================================  ===============  ==========  ===========  ===
case                                        registers (SS)   spread      gates (SS)   run
==========================================  ===============  ==========  ===========  ===
under its own ``BUFx8_ASAP7_75t_L`` driver  223.9 to 275.9   52.0 ps     150.0 to     C
                                                                         209.3
in place, all sixteen instances             237.6 to 292.0   53.4 ps                  C
in place at FF (not judged)                 136.8 to 166.8   29.5 ps                  C
==========================================  ===============  ==========  ===========  ===

In place the registers see the clock up to about 16 ps later than under the
tile's own driver, which the Durgapurite-MXU specification, section Clocking,
puts down to the slower slew at the pin. A chip tree that drives the tile pin
more slowly than the block's must check the window again. The tile's Liberty
views carry the minimum and maximum clock tree paths from ``clk`` as tables
of the pin's slew, and the block's clock script reads them to balance its own
registers to the tiles.

Hop budgets
~~~~~~~~~~~

The tile's port budgets, relative to the mean arrival at its registers, are
set so that a neighbour that meets its output budget also meets this tile's
input budget. Their derivation is in the Durgapurite-MXU specification,
section Hop budgets.

=====================================================  ==================  ============
ports                                                  ``func`` (max)      ``shift``
=====================================================  ==================  ============
``a_in_*``, ``b_in_*``, ``c_in_*``, ``d_in_*``         input 320 ps        4.0 ns
``a_out_*``, ``b_out_*``, ``c_out_*``, ``d_out_*``     output 560 ps       4.0 ns
``tile_row``, ``scan_en``, ``scan_in``, ``scan_out``   444.45 ps           4.0 ns
=====================================================  ==================  ============

The two maximum budgets add up to 880 ps, 18 ps more than the 861.9 ps left
after setup uncertainty, so 18 ps are left for the channel wire, which takes
under 10 ps. The minimum budgets are 0, so hop hold is repaired inside the
capturing tile.

The tile's worst setup slack is +30.4 ps at SS and its worst hold slack +9.4
ps at FF (run T). Flat timing of the block was compared with timing on these
models in both modes at SS and FF, for setup and hold, on 4,792 boundary
paths each: every tile input on its worst path and every path from a tile
output to a register or port of the top, 32 of them between the tiles' scan
pins and the block's scan ports (run G). Both views count the port budgets
from the same register, the one nearest the mean clock arrival of the top's
own registers. The limit on the difference is 10 ps.

======  ======  =====  ============================  ======================
mode    corner  check  flat less model slack (ps)    worst flat slack (ps)
======  ======  =====  ============================  ======================
func    SS      setup  -0.0 to +2.3                  +47.4
func    SS      hold   -1.3 to +0.3                  +91.6
func    FF      setup  -0.5 to +1.3                  +226.5
func    FF      hold   -0.4 to +1.0                  +22.1
shift   SS      setup  -0.0 to +2.3                  +5603.0
shift   SS      hold   -1.3 to +0.3                  +91.6
shift   FF      setup  -0.5 to +1.3                  +5782.1
shift   FF      hold   -0.4 to +1.0                  +22.1
======  ======  =====  ============================  ======================

Supply
~~~~~~

The tile's supply pins are its M5 straps, 20 a net, 0.216 um wide and the
full height of the tile, on a 4.32 um pitch a net, with VDD at
x = 4.428 + 4.32 k um and VSS at x = 2.268 + 4.32 k um (k = 0 to 19). The
tile's drop check was fed at 820 points a rail, which are the vias that land
the top's M6 straps on these straps, with VDD at y = 0.54 + 2.16 j um and VSS
at y = 1.62 + 2.16 j um (j = 0 to 40), on every strap. All sixteen instances
see the same points. An array that lands its straps more sparsely needs a new
tile drop run with its own points.

Views
-----

``make handoff`` builds the hand-off folder ``build/handoff/`` from the final
layouts and the sign-off runs, with a folder for each level (``mxu/`` and
``mxu_tile/``) and a manifest (``manifest.csv``) that gives every file's size
and checksum, the commit and the sign-off run of each level. The manifest
refuses a build whose files differ from those that the runs read. The tools
that run each step are listed in the Tools note in ``tools/``, section Steps.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner
     - made by
   * - ``mxu.gds``
     - block with the tiles' GDS and the cells
     - all
     - KLayout merge of the final DEF, as signed off
   * - ``mxu_tile.gds``
     - tile with the cells
     - all
     - KLayout merge of the final DEF, as signed off
   * - ``mxu.lef``
     - abstract with every layer blocked over the L only, so the notch is free, and the L on the OVERLAP layer
     - all
     - layout flow, from the final block
   * - ``mxu_tile.lef``
     - abstract with M1 to M5 blocked but for the clock pin's window
     - all
     - layout flow, the file that the block was built and signed off with
   * - ``mxu.v``, ``mxu_tile.v``
     - netlists without fill and taps, the block's with ``mxu_tile`` as a cell
     - all
     - layout flow, from the final databases
   * - ``mxu_SS_0p63V_100C.lib``, ``mxu_TT_0p70V_25C.lib``, ``mxu_FF_0p77V_0C.lib``
     - timing models of the block
     - SS, TT, FF
     - layout flow, from the final block and its parasitics, one session a corner
   * - ``mxu_tile_SS_0p63V_100C.lib``, ``mxu_tile_TT_0p70V_25C.lib``, ``mxu_tile_FF_0p77V_0C.lib``
     - timing models of the tile
     - SS, TT, FF
     - layout flow, from the final tile and its OpenROAD parasitics, the files that the block's sign-off read
   * - ``mxu_SS.spef``, ``mxu_TT.spef``, ``mxu_FF.spef``, and the same for ``mxu_tile``
     - parasitics of each level
     - SS, TT, FF
     - OpenROAD extraction of the final DEF in the layout flow, which the manifest holds equal to the sign-off's apart from the date line
   * - ``mxu_func.sdc``, ``mxu_shift.sdc``, ``mxu_tile_func.sdc``, ``mxu_tile_shift.sdc``
     - sign-off constraints of each mode
     - all
     - ``constraints/``

The corners are ASAP7's SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and
FF at 0.77 V and 0 C. The models of both levels are written from the
functional SDC without ``set_driving_cell``, so they hold no driver on any
port, and the level above sets its own.

The layout tool's timer, which writes the models, can time the inputs of a
gate that carry one signal as switching together, which makes such a gate
faster at the early corner of a path and slower at the late one; the
sign-off's timer times them one by one. The block's models are written with
such inputs timed one by one, as the sign-off's timer does, so that they give
the routed block's figures. The tile's models are the ones the block was
built and signed off with, written with the inputs timed as switching
together. Against models of the same tile written the other way, they ask
for 19.6 ps more hold time and 12.4 ps more setup time at ``d_in_data[24]``
at SS (10.0 and 6.3 ps at FF), and differ by under 1.5 ps elsewhere, so they
are the pessimistic side.

What the sign-off runs checked on these views:

* The GDS of each level was held against its database and run through LVS
  and DRC (runs B and T).
* The tile's LEF and Liberty models were held against the LEF that the block
  was built with, with no difference (run B).
* The tile models were compared with flat timing at SS and FF, for setup
  and hold in both modes, with the paths to and from the block's ports
  (run G).
* The ports of each level agree in the LEF, the netlist and the three Liberty
  files, every Liberty file is read without a warning, and the block's
  abstract leaves the notch free (run H).
* The layout netlists were proved equal to the synthesized netlist and to the
  RTL with ``scan_en`` and ``test_mode`` at 0 and the scan outputs left out,
  simulated with every bench run, and shifted through every chain (runs B, T
  and C).
* The SDCs were read at every corner of both modes (runs B and T).

What was not checked:

* DRC is sampled. At the block the deck ran on 491 of the 2,451 windows of
  10 um (runs B and RB, one draw), which a script locates in 471 distinct
  windows, 12 of them among the 24 windows along the notch's two inner
  edges. Two more draws of 491 ran on the block before the ECO (run D). At
  the tile it ran on thirty draws of 36 (runs T and D), which together
  cover 80 of the 81 windows, all but the centre one. The other windows
  have not been checked. Markers in rules that stock blocks break too
  (519,278 in 16 rules at the block in run B, 16,682 in 8 rules at the tile in run T)
  are not judged.
* ASAP7 has no LVS deck. The sign-off traced the metal and vias of the GDS to
  the cells' pins and extracted no device, and inside the block the tiles were
  traced to their pins only.
* One set of RC rules serves every corner, so the SS, TT and FF SPEF files
  hold the same parasitics (47.5 pF of wire in the block's own nets in run
  B, 22.11 pF in the tile in run T).
* The block's models were compared with the routed block at SS and FF only,
  on 4,588 port figures a corner, all within 1.6 ps (run H). Neither level's
  TT model has been compared with anything, and the tile's models were
  compared with flat timing at their boundary paths, not port by port, each
  tile input on its worst path only.
* No sign-off run reads the hand-off folder itself. It is tied to the runs by
  the manifest's checksums (run H).
* The mutation runs leave four survivors at the block (2 and 29 in all
  modules, 96 and 105 in the control, runs B, RB and F), read as unable to change
  an output under the protocol, and three at the tile (1 and 19 in all
  modules, 92 in the control, runs T, RT and F). They remain weaknesses of the
  bench.
* The drop check is static with ideal sources at the feed points. No dynamic
  drop or electromigration check has been run, and ASAP7 has no antenna rules.
* Clock-domain crossings were checked for structure in ``func`` only.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 50 12 32

   * - key
     - run
     - commit
     - result
   * - T
     - whole sign-off run of ``mxu_tile`` in the release build
     - c12e1b1
     - ``SIGNOFF PASS mxu_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, record``
   * - RT
     - release run of ``mxu_tile`` (``make release-tile``) in the same build
     - c12e1b1
     - ``SIGNOFF PASS mxu_tile: 29 passed; not applicable: lock, frozen, macros, antenna, levels``
   * - B
     - whole sign-off run of ``mxu_eco1``, the block after the edge
       clearance ECO, on the views of T in the release build, and its final
       DEF
     - c12e1b1
     - ``SIGNOFF PASS mxu_eco1: 32 passed; not applicable: antenna, record``
   * - RB
     - release run of ``mxu_eco1`` (``make release-top``) in the same build
     - c12e1b1
     - ``SIGNOFF PASS mxu_eco1: 33 passed; not applicable: antenna``
   * - C
     - the project's own checks on the final DEFs, netlists and parasitics
       of B and T, as ``make signoff`` runs them after the sign-off runs
       (floorplan with the edge clearance rule, scan shift, reset X, tile
       latency, flat timing of setup at SS and hold at FF in ``func``, tile
       instances, block clock at SS and FF)
     - c12e1b1
     - every check passes
   * - G
     - the flat timing check on the netlists and parasitics of timing-only
       sign-off runs of both levels, on a rebuild of commit ``be586ec``
       whose final DEF and GDS equal those of T and B
     - f76943e
     - ``flat timing: PASS``, 38,336 paths, worst +2.3 ps
   * - H
     - ``make handoff`` on the release build: the views, the hand-off check
       and the manifest
     - c12e1b1
     - ``handoff check: PASS (0 faults, 171 s)``
   * - D
     - the sign-off's DRC check alone on more draws of windows of the tile
       (seeds 1 to 23 and 33 to 38) and of the block before the ECO (seeds
       1 and 2), on tile and block GDS files with the SHA-256 of release
       1.0's
     - b3dc101 to c12e1b1
     - every draw passes with no judged marker
   * - F
     - the function checks of both levels (lock, design, bench, coverage,
       gatesim, mutants) on the bench with the reset in test mode
     - 47a5409
     - ``SIGNOFF PARTIAL``, all six checks pass at each level

T, RT, B, RB, C and H are runs of the release build of commit ``c12e1b1``
(release 1.1), made from an empty build folder. The tile's final DEF and
GDS and its views in that build are byte for byte those of release 1.0's
build of ``b3dc101``. The block's final layout is release 1.0's after the
ECO, and the ECO's ``final.def`` and ``final.gds`` (SHA-256 ``03ea8036`` and
``dc0c33f1``) equal those of the working build in which the ECO was tried.
Two of the tile's runs found no locked limits beside the clone, so their
lock check did not apply, and a run of that check alone in the same clone
passed.
