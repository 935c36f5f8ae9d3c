After Release 1.0: reset in test mode, CI lanes and more DRC draws
==================================================================

This record covers the work on the open points of Release 1.0 (the build of
``b3dc101``, ``runs/11-release.rst``): a bench step for the reset in test
mode, CI in lanes, a second extra DRC draw of the top and eight more of the
tile. The layouts are those of the release build, byte for byte (top
``final.def`` and ``final.gds`` SHA-256 ``f98e1920`` and ``1d464068``, tile
``final.gds`` ``0b8d229b``), and no RTL, constraint or flow file changed.

Reset in test mode
------------------

No bench step set ``test_mode``, and mutant 10 of the top's draw 1 (the
bypass select of the reset synchronizers stuck at 0) survived on the bench of
``b3dc101``. The interface note now states the reset in test mode: the pin
resets skip their two synchronizer stages, so the core takes its first beat
at E17 and the ring its first flit at R1 (commit ``47a5409``). The
``after_reset`` run ends with that step. Both resets fall with
``test_mode`` raised inside them, a stray operand and C beat at E16 must be
ignored, a NaN product starts at E17 and a second product follows with all
its D beats checked, and an ID read at R1 must be served while the write at
R0 is ignored. On a copy of the RTL whose synchronizer drops the bypass the
run fails::

    ERROR (1630.870 ns, edge 1834): no response to ring flit 00000000 at ring edge 327
    BENCH FAIL: 252 errors

The twelve top runs then took 36.5 s together in the sign-off's bench
check (34.9 s on the bench of ``b3dc101``).

Function checks on the new bench
--------------------------------

Both levels' function checks ran on commit ``47a5409`` in the working build
(``--only lock,design,bench,coverage,gatesim,mutants``), on the same layouts.
The other checks of the whole runs were not repeated.

=====  =============================  =================================  =====================
level  check                          bench of ``b3dc101`` (release)     bench of ``47a5409``
=====  =============================  =================================  =====================
tile   bench, gatesim                 pass                               pass
tile   coverage, lines and branches   98.1%, 97.1%                       98.1%, 97.1%
tile   mutants, all and control       28/30, 19/20                       28/30, 19/20
top    bench, gatesim                 pass                               pass
top    coverage, lines and branches   99.0%, 98.2%                       99.0%, 98.8%
top    mutants, all and control       28/30, 18/20                       28/30, 18/20
=====  =============================  =================================  =====================

The default draws keep their survivors: tile 1, 19 and 92, top 2, 29, 96 and
105, with the reasons of ``runs/10-closure.rst``. The draws 1 and 2 of the top
ran again on the new bench (``--only mutants --seed 1`` and ``--seed 2``):

=====  ==================================  ==================================
draw   bench of ``bfd4a4a``                bench of ``47a5409``
=====  ==================================  ==================================
1      28/30, 18/20, survivors 4, 10,      29/30, 18/20, survivors 4, 107,
       107, 111                            111
2      26/30, 19/20, survivors 3, 5, 12,   26/30, 19/20, survivors 3, 5, 12,
       15, 103                             15, 103
=====  ==================================  ==================================

The older column ran on the RTL before ``abb9154`` (``runs/10-closure.rst``),
whose draws differ in places. Mutant 10 of draw 1 is now caught, by the
``after_reset`` run::

    10,all,caught,test=after_reset,"rtl/mxu_reset_sync.sv:20: u_core_reset_sync.test_mode
    stuck at 0 as the condition of 'test_mode ? rst_n : stages[1]', ..."

The other survivors are those of ``runs/10-closure.rst``, for the reasons
given there. The tile's draws 1 and 2 were not run again on the new bench.

Internal rules cannot stand in for the tests that the ports can't give. The
sign-off refuses a bench that reaches inside the design, and its mutation
check reads the RTL with its assertions removed, so a rule written in the
RTL would not see a mutant either.

CI in lanes
-----------

``make ci`` ran its steps one after another: 1,987 s on an idle machine, of
which the top's mutation run took 949 s. It now runs three lanes side by side
(the mutation run, the bench with coverage, and the flow to placement with
its checks), the bench and flow lanes on four cores each (commit
``f0a47fb``). A clean clone of ``68b0f6c`` with the new Makefile and an empty
home folder passed in 934 s (exit 0), with a DRC draw of the top running
beside it on ten cores. The flow lane ended after about 13 minutes, and the
mutation lane last. On the idle machine, a clean clone of ``510d99f`` passed
in 869 s (exit 0), its mutation run taking 861 s of it.

DRC draws
---------

The top's drc check ran on a third draw (``--only drc --seed 2 -j 10``, its
own output folder), beside the other runs of this record, and the tile's on
eight more (seeds 10 to 17, ``-j 2`` or ``-j 3`` each), all on the release
build's GDS::

    PASS  drc          3 of 3 items passed, 7728 s
            note: the deck ran on 491 of the die's 2451 windows; --seed draws others
            note: 511138 markers lie in 16 rules that stock blocks break too, and are not judged

No draw judged a marker. ``runs/drc_windows.py`` locates the window files
of each draw (43 x 57 windows at the top, 9 x 9 at the tile):

=====  =========================  ======================  =========================
level  draws                      distinct windows        checked at least once
=====  =========================  ======================  =========================
top    default, seeds 1 and 2     471, 476, 472           982 of 2,451
tile   default, seeds 1 to 17     36 each                 80 of 81, not (4, 4)
=====  =========================  ======================  =========================

The tile's centre window (4, 4) is in none of eighteen draws. If each draw
took 36 of the 81 windows at random, that would happen with a chance of
about 3 in 100,000, so the draw seems not to reach that window. It has not
been checked.

Whole runs on the new bench
---------------------------

The whole sign-off run of the tile ran again on commit ``f0a47fb`` in the
working build, on the files of the release build, beside the top's DRC draw
and without ``--record``, so that the record check held it to the release
figures::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, macros, antenna, levels

The top's whole run on that commit followed, once the draws had ended, on
14 cores (1 h 55 min), with the tile's new whole run for its levels check::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       2 of 2 items passed, 39 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mxu: 32 passed; not applicable: frozen, antenna

Of the 89 figures of the tile's report and the 98 of the top's, all equal
those of the release build's whole runs (setup +30.4 and +54.7 ps, hold +9.4
and +11.4 ps, 201.2 mW at the top) but the bench's: the top's branch
coverage rose from 98.2% to 98.8%, and the simulation time of the runs
changed with the load of the machine. The release runs were not repeated on
``f0a47fb``. The project's own checks and ``make handoff`` were not run
again, since none of their inputs changed, and the hand-off manifest still
names ``b3dc101``.
