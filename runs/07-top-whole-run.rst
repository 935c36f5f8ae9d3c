Whole top run to the end
========================

The top was rebuilt on the tile views of ``runs/06-tile-views.rst`` (commit
``2364c54``) and the whole sign-off ran to its last check, recording the top's
figures in ``runs/signoff.csv`` for the first time. The tile's whole run on the
same commit passed (``SIGNOFF PASS``, figures unchanged in the file).

It took 76 minutes, 61 of them in DRC: the deck ran on 491 of the die's 2,451
windows of 10 um, fifteen at a time. Every check passed its items. The two
that failed, failed only because ``signoff/pending`` still held their rows
from the stopped run:

::

    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row mxu:drc: remove the row
            note: the deck ran on 491 of the die's 2451 windows; --seed draws others
            note: 520744 markers lie in 16 rules that stock blocks break too, and are not judged
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row mxu:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mxu (not signed off): 29 passed; failed: drc, record; not applicable: frozen, antenna, faults

Every other check (lock, rebuilt, size, structure, design, placement, equiv,
crossings, parasitics, electrical, corners, slack, rtl, bench, coverage,
gatesim, grid, macros, power, clocks, exceptions, constrained, sdc, routing,
mutants, ir, lvs, levels, goals) passed all its items. Both rows are removed,
so the run's verdict is not a sign-off; the next whole run decides it.

==============================  ==========================
figure                          this run
==============================  ==========================
setup slack, SS (func)          +57.5 ps
hold slack, FF (func)           +12.7 ps
clock latency, SS               476.9 ps
clock skew                      59.1 ps
port skew                       31.6 ps
power (workload, TT)            201.4 mW, 186.0 mW of it in the tiles
static drop, worst rail         1.36% (9.5 mV)
DRC markers judged              0 (520,744 in stock rules)
router markers                  0
logic cells in all levels       475,440
top's own placed cells          23,372 (3,604.7 um2)
==============================  ==========================

The project's own checks on this run's netlists and parasitics all passed:
flat timing of the hierarchy (9,520 boundary paths, worst difference +2.3 ps
at setup SS against 10 ps), tile instances (237.7 to 292.0 ps derated, against
220 to 300), block clock (528.0 ps insertion, 33.2 ps skew), scan shift (all
21 chains of the top and 4 of the tile), reset X, tile latency and the
floorplan check. On the final DEF the floorplan check counts 22,979 logic
cells, 393 clock-tree cells, 12,190 taps, 40,303 fillers and 212,691 decap
cells in the top.

The mutants left the same four survivors as the run of
``runs/05-top-signoff.rst`` (numbers 2 and 29 in all modules, 96 and 105 in
the control), which stay weaknesses of the bench.
