Flat against model timing in both modes, with the port paths
=============================================================

Exit criterion 2 asks that top-level timing on the tile models agree with flat
timing of the hierarchy within 10 ps on every tile-boundary path, at SS and
FF. Until commit ``f76943e`` the project's flat timing check compared less
than that:

* setup at SS and hold at FF only, in the functional mode only, so hold at
  SS, setup at FF and every shift-mode path (the tile-to-tile scan hops among
  them) went uncompared;
* no path between a tile pin and a block port. Each view took its port
  budgets from its own mean clock arrival, and the flat view's mean takes in
  the 16 tiles' registers, so the two views' budgets counted from different
  registers. The paths that the array's scan chains take between the scan
  ports and the tiles' scan pins were dropped for that reason.

The README's figure of 2.3 ps over 9,520 paths stood for that narrower
scope.

The fix
-------

The check now runs one timer session for each mode, corner and view, and
times setup and hold in each. The model view goes first and names the
register that its port budgets count from, the register nearest the mean
clock arrival of the top's own registers (``at_mean_arrival`` of the SDC).
The flat view then reads a copy of the SDC in which every budget counts from
that register, so both views share one clock reference. The copies stand in
the check's work folder (``one_reference_MODE_CORNER.sdc``).

============  ====================================================  ===================================
corner        ``clk`` reference register, both modes                 ``ring_clk`` reference register
============  ====================================================  ===================================
SS            ``u_west_skew.g_lane[5].g_stage[4].payload_q[20]``     ``u_ring.ring_out_data[12]``
FF            ``u_a_broadcast.g_row[4].input_lane[22]``              ``u_ring.ring_out_data[11]``
============  ====================================================  ===================================

The sign-off's own timing run of the block picked another register near the
mean at SS (``u_west_skew.g_lane[4].g_stage[0].payload_q[18]``, in its
effective SDC). The comparison does not depend on the choice, since both
views take the same one. Run with each view's own reference instead, the 64
port paths at func SS differ by -8.8 to +22.2 ps, so a shared reference is
needed for them.

The run
-------

We ran ``make flat-timing`` at commit ``f76943e`` on the netlists and
parasitics of timing-only sign-off runs of both levels
(``signoff run ... --only timing``, each with its own output folder). The
layouts are a rebuild with ``make all`` of commit ``be586ec`` from an empty
build folder, whose final DEF and GDS equal release 1.1's (the block's
``final.def`` and ``final.gds`` SHA-256 ``03ea8036`` and ``dc0c33f1``, the
tile's ``final.gds`` ``0b8d229b``). Both timing runs passed. The check took
61 s on four sessions side by side, with up to 2.9 GB each::

    mode   corner check   paths  ports  worst ps  over   flat ps  model ps
    func   SS     setup    4792     32      +2.3     0     +47.4     +47.0
    func   SS     hold     4792     32      -1.3     0     +91.6     +91.5
    func   FF     setup    4792     32      +1.3     0    +226.5    +226.3
    func   FF     hold     4792     32      +1.0     0     +22.1     +22.1
    shift  SS     setup    4792     32      +2.3     0   +5603.0   +5602.5
    shift  SS     hold     4792     32      -1.3     0     +91.6     +91.5
    shift  FF     setup    4792     32      +1.3     0   +5782.1   +5781.8
    shift  FF     hold     4792     32      +1.0     0     +22.1     +22.1
    flat timing: 38336 paths compared, worst difference +2.3 ps (setup in func at SS, u_tile_3_0/d_out_data[38]>u_drain.g_deskew[1].g_stage[0].data_q[6]$_DFF_P_/D), limit 10 ps
    inside tiles: 0 losses over 5 ps against the tile's own sign-off
    flat timing: PASS

Each comparison takes every tile input pin, keyed by its worst path, and
every path from a tile output to a register or port of the top. The 32 port
paths of each are the 16 scan inputs into the west column's tiles and the
16 scan outputs from the east column's, and they agree within 0.53 ps. The
48 scan hops between tiles are among the other paths. Hold is the same in
both modes, since the hops and chains are the same paths and only the period
changes. The shift mode's worst setup is over 5.6 ns, so its differences
matter only as a measure of the models.

=====================================  ==================  ===================
figure                                 before              after
=====================================  ==================  ===================
checks compared                        2 (func)            8 (func and shift)
paths compared                         9,520               38,336
paths to or from a block port          left out            256, within 0.53 ps
worst difference                       +2.3 ps             +2.3 ps
=====================================  ==================  ===================

Inside the tiles no instance loses more than 1.5 ps of slack against the
tile's own sign-off, in any mode, corner or check. Setup in func at SS is +28.9 ps in every instance
against the tile's +30.4 ps, and hold is +25.0 ps at SS and +9.4 ps at FF, as
in the tile's own run, in both modes.

The check on a bad input
------------------------

The fault entry ``tile_arc`` of the block's configuration shifts the tile's
SS model of the clock to ``a_out_data[5]`` by 15 ps, and is planted only in
a release run. Planted by hand in a copy of the SS model, with the same
damage script, the check fails on the 12 tile inputs that the pin drives,
at setup and now at hold as well, in both modes at SS (``flat timing: FAIL
(44 faults)``)::

    FAULT setup in func at SS: u_tile_0_2/a_in_data[5] differs by +16.2 ps (flat 469.9, model 453.7)
    FAULT hold in func at SS: u_tile_1_3/a_in_data[5] differs by -14.2 ps (flat 182.5, model 196.7)

The tile's whole run on the same rebuild ends in ``SIGNOFF PASS mxu_tile: 30
passed``. The block's release run (``make release-top``), started at commit
``f76943e`` on that rebuild, plants the fault in its own copy of the build,
and the check caught it there::

    tile_arc: the command exited with 2 and printed 'differs by'
    SIGNOFF PASS mxu_eco1: 33 passed; not applicable: antenna

The later commits change documents and add the tile power check, which the
run does not read. ``make ci`` passed on a clean clone of ``30071d5`` with an
empty home folder, in 843 s.

What this does not cover
------------------------

* The TT corner is not compared. The criterion names SS and FF.
* Each tile input is compared on its worst path only, in each view. A
  second path through the same pin that the model times differently is not
  seen.
* The tile models are written from the tile's functional SDC, and the
  block's sign-off reads them in both modes, so in shift mode they are
  compared as the sign-off uses them. No shift-mode model exists.
