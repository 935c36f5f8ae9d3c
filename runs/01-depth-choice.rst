Dot depth from the first tile synthesis
=======================================

The dot depth was chosen from the first synthesis of the whole tile at both
depths, with the project's synthesis script, the SS libraries (LVT, RVT and
SLVT) and the ``func`` constraints at 888.9 ps. Depth 2 was a second build
with ``DOT_DEPTH`` changed in a copy of the package. Counts leave out nothing
(the tile has no filler or taps at this stage).

=========  =======  =====  ==========  =================  ===========
depth      cells    flops  area (um2)  worst slack (ps)   SLVT cells
=========  =======  =====  ==========  =================  ===========
4          31,357   5,176  4,253       -89.7              13.7%
2          28,901   5,068  3,945       -69.6              8.8%
=========  =======  =====  ==========  =================  ===========

The plan put the tile at about 24,000 cells and 2,800 flops. Neither depth
comes near, and depth 2 is the nearer one, so we set ``DOT_DEPTH`` to 2 and
correct the planned size to about 29,000 cells and 5,100 flops a tile.

The flop count is the main gap, and it does not depend on the depth. The
hops, the C and D chains, the staging registers and the four accumulators are
about 530 flops an element, and the accumulate loop holds two 95-bit operands
in L2 and a 95-bit result in L3 (about 450 more). The plan had counted the
loop as FP32-wide. Halving the depth only removes two multipliers and half of
the alignment and sum of each element, which is why the two counts differ by
8% only.

At depth 2 a dense product issues every 64 cycles (128 MACs per cycle, 64 per
unit of depth, the locked floor), and its last D beat leaves 55 cycles after
its last operand beat.

Slack here is synthesis's own estimate with ideal clocks, before any repair.
The depth-4 tile was placed once on a trial floorplan (31,357 cells, 56%
utilization, +28 ps setup at SS after placement repair), which shows that the
stages fit the clock at either depth.
