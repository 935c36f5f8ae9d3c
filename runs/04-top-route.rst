Top to GDS on the depth-2 tile
==============================

The top ran from synthesis to GDS on the routed tile's views (88.56 um tile,
424.656 x 561.6 um die). Two partial sign-off runs (slack, electrical,
clocks, placement, routing) failed before the third passed.

First run: hold and port skew
-----------------------------

::

    hold/func/SS: -0.007828 ns, b_data[251] to u_b_permute.g_column[7].input_lane[27]
    port_skew/func/SS/clk: 0.045511 ns (at most 0.044445), u_decode.b_valid_q at 0.483, mean 0.4375

The H-tree's buffer output nets carried the buffers' own names. Sign-off's
parasitics reader then took the net's nodes for the buffers' pins and left
the trunks without wire, which moved the strips' arrivals. The nets are now
named ``*_out``.

Second run: one slew
--------------------

::

    slew/func/SS: 1 pins over; worst u_tile_3_1/scan_en 0.309 ns (at most 0.3032)

The design repair skipped ``scan_en``, which the ``func`` constraints hold
constant. The routing stage now repairs with the modes' constants lifted.

Third run
---------

=============================  ============  ============
figure                         run 1         run 3
=============================  ============  ============
setup slack, SS                +43.2 ps      +45.2 ps
hold slack, FF (SS)            -7.8 ps (SS)  +11.7 ps
port skew                      45.5 ps       33 ps
slew violations                2             0
router violations              0             0
=============================  ============  ============

The clock tree: an H-tree from the port to a BUFx16f at the center crossing
and a BUFx12f at each quadrant crossing, each driving four tile pins on M6
and M7 at double width and spacing, with the tile pins matched within 1.9 ps
(203.1 to 205.1 ps at SS). The strips' registers have their own trees, each
padded to the tiles' mean register arrival, so block skew was 43.9 ps at SS
(60.4 ps at FF) and the latest sink 535.8 ps derated. Global route had no
overflow. The flow's own drop analysis read 0.56% on VDD and 0.64% on VSS,
fed at the M9 pins.

Left open by these runs: DRC, LVS, grid and drop under sign-off, and the
trunks' double spacing, which sign-off held to the LEF's normal spacing only.
The strips drift by up to 23 ps apart after extraction (north 466, west 483,
south 493 ps against a tile mean of 470 ps), which the delay chains do not
yet re-trim.
