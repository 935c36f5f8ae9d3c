Release 1.0: the hand-off check's cause and the release build
=============================================================

This record covers the cause of the hand-off check's five misses in the
release build of ``2d56bab``, its fix, and the release build of commit
``b3dc101`` from an empty build folder: the whole and release sign-off runs
at both levels, the project's own checks and ``make handoff``. It also
records a DRC draw of the top that was stopped for memory and a CI run.

The hand-off check's five misses
--------------------------------

In the release build of ``2d56bab`` the hand-off check failed on five hold
figures, where the block's models asked for 10.6 to 17.8 ps more hold time
than the routed block as the sign-off's timer (OpenSTA) times it. The worst
was ``ring_in_data[0]`` at SS, falling: -36.9 ps in the model and -54.7 ps on
the routed block.

Timing the same port in the layout tool's own session, on the final database
and the same parasitics, gave -36.9 ps, equal to the model. The two timers
differed in one arc of the path to ``u_ring.ring_out_data[0]``: the AO332x1
``_19696_``, whose A2 and A3 inputs are both on the ring data net. OpenSTA
gave the falling A2 to Y arc 48.5 ps at the early corner; the layout tool
gave it 29.2 ps, and its delay report names the cause, ``Inputs that switch
together: delay -20.42``. The layout tool times the inputs of a gate that
carry one signal as switching together (its default), and OpenSTA times them
one by one. ``a_instr[8]`` and ``ring_in_data[1]`` go through gates tied the
same way.

The views script now takes a setting from the tools' hook that makes the
layout tool time such inputs one by one, as the sign-off's timer does
(commits ``31797f4`` and ``b3dc101``). On the final layout of that build
(same DEF and GDS SHA-256) the check then passed, every one of 4,588 figures
a corner within 1.6 ps. Timing the routed block in the layout tool instead,
from the netlist without LEF, was tried first: its hold figures lay up to
384 ps from the models on other ports, which was not pursued, and the check
stays on the sign-off's timer.

The tile's models, which the top was built and signed off with, keep the
layout tool's default. Written again with the inputs timed one by one, they
differ at ``d_in_data[24]`` by 19.6 ps in hold and 12.4 ps in setup at SS
(10.0 and 6.3 ps at FF), and elsewhere by under 1.5 ps, always with the
signed-off models on the pessimistic side.

Release build
-------------

Commit ``b3dc101``, cloned fresh, with ``build/`` linked to an empty folder.
``make -k signoff SIGNOFF_FLAGS="-j 7 --record"`` built both levels and ran
the whole runs and the own checks. Beside it, ``make release-tile`` started
once the tile's whole run had started, and ``make handoff-views`` and
``make release-top`` once the top's had; ``make handoff`` ran at the end.
Times are wall clock on the 15-core machine, from the build's time log and
the reports' dates.

======================================  =====  =====  ===========
step                                    start  end    wall
======================================  =====  =====  ===========
tile to GDS and views                   22:41  22:44  3 min
tile whole run (``-j 7``)               22:44  23:29  45 min
tile release run (``-j 7``)             22:44  23:29  44 min
top to GDS, hand-off views              23:29  23:38  9 min
top whole run (``-j 7``)                23:38  02:43  3 h 5 min
top release run (``-j 7``)              23:38  02:47  3 h 9 min
own checks                              02:43  02:48  5 min
``make handoff`` (check, manifest)      02:48  02:52  4 min
======================================  =====  =====  ===========

``make ci`` ran beside the tile's runs, and a DRC draw of the top (below)
until 00:03, so the tile's runs took longer than in the build of
``2d56bab``. Both levels' final DEF and GDS files (SHA-256 ``f98e1920`` and
``1d464068`` at the top, ``0b8d229b`` for the tile's GDS) and the tile's
views equal those of that build, and so do the block's SS, TT and FF models
those of the working build on which the fix was tried.

Verdict lines:

::

    SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
    SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, macros, antenna, levels    (release)
    SIGNOFF PASS mxu: 31 passed; not applicable: frozen, antenna, record
    SIGNOFF PASS mxu: 32 passed; not applicable: frozen, antenna    (release)

The top's release run caught all seven faults of its own checks:

::

    ring_valid_reset | the command exited with 2 and printed 'ring outputs unknown or not 0'
    notch_edge | the command exited with 2 and printed 'instances inside the notch'
    scan_link | the command exited with 2 and printed 'does not shift the pattern'
    tile_clock_load | the command exited with 2 and printed 'is outside 220 to 300 ps'
    block_clock_load | the command exited with 2 and printed 'FAULT skew'
    handoff_port | the command exited with 2 and printed 'port d_valid of build/handoff/mxu/mxu.v is missing from build/handoff/mxu/mxu.lef'
    tile_arc | the command exited with 2 and printed 'differs by'

The project's own checks, on the netlists and parasitics of the whole runs,
all pass:

::

    floorplan check tile: PASS
    floorplan check top: PASS
    scan shift mxu_tile: PASS
    scan shift mxu: PASS
    reset xcheck: PASS
    latency SS: derated early 223.9 ps, late 275.9 ps, window 220 to 300 ps, 0 pins outside
    tile instances: PASS
    block clock: PASS    (SS: insertion 524.7 ps, skew 29.0 ps)
    block clock: PASS    (FF: insertion 336.4 ps, skew 47.0 ps)
    flat timing: 9520 paths compared, worst difference +2.3 ps (setup at SS, ...), limit 10 ps
    inside tiles: worst setup at SS +28.9 ps, worst hold at FF +9.4 ps, 0 losses over 5 ps
    flat timing: PASS

The hand-off:

::

    mxu_tile: 600 ports (19 buses) agree in LEF, netlist and 3 Liberty files; supplies VDD, VSS
    mxu: 1174 ports (9 buses) agree in LEF, netlist and 3 Liberty files; supplies VDD, VSS
    mxu: build/handoff/mxu/mxu.lef is 424.656 x 561.6 um (238486.810 um2), obstructions on 16 layers, notch free
    SS: 4588 port figures compared ...
    FF: 4588 port figures compared ...
    handoff check: PASS (0 faults, 174 s)
    manifest: 22 files at b3dc101cb4c2, tree clean

The worst of the 9,176 figures is the late clock-to-output of
``d_data[173]`` at SS: 810.5 ps in the model, 808.9 ps on the routed block.

The figures of the whole runs equal those of the build of ``2d56bab``
(``runs/10-closure.rst``): setup +30.4 and +54.7 ps at SS, hold +9.4 and
+11.4 ps at FF for the tile and the top, 11.63 and 201.2 mW on the workload,
drop 0.141% and 1.33%, and 23,314 placed cells at the top. ``runs/signoff.csv``
as this build's ``--record`` wrote it equals the committed one.

A DRC draw of the top
---------------------

A drc check of the top alone with ``--seed 1`` (``-j 4``, at low priority)
started in the working build on the same GDS at 22:31, beside the release
build. A memory guard, which stops such draws when less than 5 GB is left so
that the release runs are never starved, stopped it at 00:03 with 66 of its
491 windows run, when less than 5 GB was left beside the top's two runs. No
verdict came from it.

The same draw ran again after the release build, alone at ``-j 14`` in the
working build on the same GDS and DEF, from 02:53 to the end of its check
(run 26):

::

    PASS  drc          3 of 3 items passed, 5408 s

``runs/drc_windows.py`` locates each window file of a draw by the clip box
of its layers. It places the default draw's 491 files of run B in 471
distinct windows and this draw's in 476, and the two draws
together in 764 of the top's 2,451 windows; the count of distinct
windows is lower than that of files, since windows at the die's and the
notch's edges clip to boxes whose centres the script can place in a
neighbouring window. No marker was judged in either draw; 523,095 markers of this draw lie in the 16 rules that stock blocks break too.

What failed or went unchecked
-----------------------------

* Nothing in the sign-off runs, the own checks or the hand-off check failed.
* DRC: the tile's windows (0, 4), (4, 4) and (4, 5), and the top's windows
  outside the 764 that the default draw and draw 1 located, of 2,451.
  A second extra draw of the top has not been run.
* The mutation survivors: 2, 29, 96 and 105 at the top and 1, 19 and 92 at
  the tile in the default draw, as listed in ``runs/10-closure.rst``.
* The band of 0.096 um along the notch's inner edges holds wires of twelve
  signal nets (up to 0.054 um past the edge) and supply shapes, while the
  abstract shows the notch free.
* The block's models follow the sign-off's timer in timing tied gate inputs
  one by one. On the layout tool's reading, which counts them as switching
  together, the block needs up to 17.8 ps more hold time at
  ``ring_in_data[0]`` at SS than the models give.
* ``make ci`` passed (exit 0) in 2,721 s from a clean clone of ``b3dc101``
  with an empty home folder, beside the release build, over the aim of about
  20 minutes.
