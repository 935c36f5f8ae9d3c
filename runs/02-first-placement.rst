First placement and routing at depth 4
======================================

The first layouts ran on the depth-4 RTL, before the depth was set to 2.

Tile
----

The tile derived a side of 92.88 um from 32,131 synthesized cells, placed at
56.6% and closed placement at +53.9 ps (ideal clocks, scan flops in). Routed
and read by a partial sign-off run (slack, electrical, clocks, placement,
routing), it passed every item:

::

    setup/func/SS   0.02675 ns, u_element_0_0.u_dot.s1_sum[12] to u_dot.sum[66]
    hold/func/FF    0.008991 ns
    port_skew/func/SS/clk   0.0076579 ns (at most 0.044445)
    routing rules   0 violations

The first whole run then failed DRC rule M4.W.2 with 42 markers. The grid
joined M3 straps to the M5 straps right above them, which left one via stack a
strap with an M4 shape 0.04 um wide and 88.5 um long. We removed the M3 straps
and join M2 straight to M5. DRC, LVS and the grid passed after that, and the
tile's drop fell from 0.27% to 0.15%.

Top
---

The top placed on the 92.88 um tile with the tile's hop budgets as edge
delays, since the tile had no Liberty yet. Setup missed at four endpoints,
worst -36.1 ps, TNS -88.9 ps, all from ``d_head_flush`` in ``mxu``: one
register drove the flush bit of all eight D chains across about 400 um. The
RTL now has one flush register per tile column, placed at that column's north
pins.

=================  ==========  ==========
figure             before      after
=================  ==========  ==========
top WNS at place   -36.1 ps    see run 05
D-chain flush      1 register  4 registers
=================  ==========  ==========

Not checked in these runs: the top's clock tree, hold at the top, and the
shift mode at the top.
