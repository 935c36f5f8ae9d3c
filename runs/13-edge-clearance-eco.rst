Release 1.1: a metal-only ECO for the edge clearance
====================================================

Release 1.0's top crossed its own abstract. The abstract shows the whole
notch free, but the routing obstructions of the top's floorplan stood
0.096 um back from the notch's two inner edges, so the router and the power
grid used the band between the edge and the obstruction. Because the base
layers of a released block are fixed, we fixed this with a metal-only ECO on
the released top database. The frozen scripts still rebuild release 1.0's
database, and the ECO runs as a scripted stage on it.

The rule and its check
----------------------

The specification's floorplan section now states the rule (Edge clearance).
Every cell lies inside the outline. Every wire, via and supply shape that the
flow draws keeps at least half its layer's minimum spacing back from each
edge of the tile's square and of the top's L. Pins are the only exception.
The floorplan check now reads each level's final DEF as well and lists the
shapes that break the rule on each layer. On release 1.0's top, rebuilt from
the frozen scripts (``final.def`` SHA-256 ``f98e1920``, as in the release
build), it fails::

    top   clearance M1           486 shapes of 2 nets, worst 0.0180 um past the clearance line, 0.0090 um past the notch north-facing edge (clearance 0.0090 um)
    top   clearance M2           1031 shapes of 14 nets, worst 0.0680 um past the clearance line, 0.0590 um past the notch west-facing edge (clearance 0.0090 um)
    top   clearance M3           62 shapes of 14 nets, worst 0.0680 um past the clearance line, 0.0590 um past the notch north-facing edge (clearance 0.0090 um)
    top   clearance M4           22 shapes of 9 nets, worst 0.0410 um past the clearance line, 0.0290 um past the notch west-facing edge (clearance 0.0120 um)
    top   clearance M5           15 shapes of 3 nets, worst 0.0360 um past the clearance line, 0.0240 um past the notch west-facing edge (clearance 0.0120 um)
    top   clearance M6           9 shapes of 7 nets, worst 0.0510 um past the clearance line, 0.0350 um past the notch west-facing edge (clearance 0.0160 um)
    top   clearance V1           2946 shapes of 1 nets, worst 0.0180 um past the clearance line, 0.0090 um past the notch north-facing edge (clearance 0.0090 um)
    top   clearance V2           43 shapes of 13 nets, worst 0.0630 um past the clearance line, 0.0540 um past the notch west-facing edge (clearance 0.0090 um)
    top   clearance V3           12 shapes of 3 nets, worst 0.0270 um past the clearance line, 0.0180 um past the notch west-facing edge (clearance 0.0090 um)
    top   clearance V4           10 shapes of 1 nets, worst 0.0285 um past the clearance line, 0.0120 um past the notch north-facing edge (clearance 0.0165 um)
    top   clearance V5           2 shapes of 2 nets, worst 0.0405 um past the clearance line, 0.0240 um past the notch west-facing edge (clearance 0.0165 um)
    top   FAULT 4638 shapes break the edge clearance rule
    floorplan check top: FAIL (1 fault)

This matches what the integration notes of release 1.0 described and adds to
it:

* M2 and M3 signal wires and their vias reach up to 0.059 um past the
  west-facing edge. The wires alone reach 0.054 um, as the notes said.
* The five M5 VSS straps over the notch end 0.023 um past the north-facing
  edge, and their via stacks down to M2 reach up to 0.017 um past it.
* The VSS rail on the north-facing edge, with its V1 array, lies 0.009 um
  across that edge over the whole width of the notch.
* All 242 M1 and M2 rails of each supply in the south strip end exactly on
  the west-facing edge, inside the clearance, and so do their V1 arrays.
  The notes had not counted these.

The tile passes. Its pins touch its edges, and every other shape keeps its
clearance, so no ECO of the tile was needed.

The ECO
-------

``eco/eco1/eco.tcl`` reads the top's final database as make rebuilds it from
the frozen scripts and changes only metal:

* The notch's obstructions on M2 to M9 now reach its inner edges. On M4
  (the D pins on the west-facing edge) and M5 (the C pins on the
  north-facing one) each pin keeps a pocket of 0.072 um, the layer's
  wide-metal spacing, since the router counts a pin that touches an
  obstruction as a short. M1 keeps its old obstruction, because no signal is
  routed on M1 and the first row's own cell pins cross the north-facing
  edge.
* Supply rails, straps and their vias that reach into the band are cut back
  by the spacing that they need to the new obstructions: one track pitch on
  M1 to M3 (0.036 um, which also clears M2's end-of-line keep-out) and the
  wide-metal spacing on M4 to M7 (0.072 um). A rail's V1 array loses whole
  cuts from its east end. The strap ends' via stacks, which stood across the
  edge, are removed. On the first run the router reported an end-of-line
  keep-out marker between the north edge's M2 rail, cut back by only its
  half spacing, and the new obstruction, so the cut back was set to a track
  pitch.
* The signal nets with any part of a wire or via in the band, apart from the
  part inside a pin of their own, lose their wires inside an incremental
  global route and are routed again with the rest of the routing in place.
  On the first trial every C and D net was listed, because the wire on a
  pin runs to the edge with the pin. The part in the band is now compared
  with the pin, which leaves 24 nets.

The ECO takes about a minute with four threads. It scans the result again and
fails on any shape left in the band, then runs the router's DRC check, the
antenna check, the placement legality check and the supply connection check::

    eco: 524 obstructions on M2 to M9
    eco: supply wires 975 trimmed, 5 removed; vias 485 trimmed, 15 removed
    eco: 24 signal nets in the band
    check: 0 signal nets and 0 supply shapes in the band
    check: 0 routing violations
    check: placement legal
    check: 0 supply faults

The router moved 26 further nets to make room for the 24 rerouted ones, 50 in
all, and the sign-off's frozen check counts 52 with VDD and VSS. The moved
nets are neighbours of the rerouted nets along the west-facing edge: eight D
outputs, ``d_data[140, 203, 209, 216, 217, 227, 242, 250]``, and 18 nets of
the D drain and its scan chain (``_04415_``, ``_04420_``, ``_04430_``,
``_04452_``, ``_04458_``, ``net2445``, ``net3040``, ``net3050``,
``net3062``, ``net3063``, ``net3283``, ``net3286``, ``net3292``, ``net539``,
``net580``, ``net6807``, ``net6811``, ``net951``). No clock net and no trunk
moved. The 24 rerouted nets are ``_04417_``, ``_04426_``, ``_04429_``,
``_04439_``, ``_04453_``, ``_04464_``, ``_04465_``, ``d_data[204, 220, 224,
236, 246, 253]``, ``net954``, ``net2442``, ``net3052``, ``net3056``,
``net3258``, ``net3284``, ``net3287`` to ``net3289``, ``net6809`` and
``net6810``.

The sign-off configuration
--------------------------

``signoff/mxu_eco1.toml`` includes the locked limits and carries the top's
checks, modes, levels check and faults, with a ``[frozen]`` table whose start
is release 1.0's final DEF. It keeps the netlist, logic, placement, base
layers, clock tree, pins, pin order, outline and ports. Its ``layers`` list
holds V7, M8, V8 and M9, the metal and via layers that the ECO leaves as they
were, since the check holds every listed layer unchanged. A first try that
listed the layers the ECO changes failed on each of them (M1 to M7 and V1 to
V6). The goals hold cells added, removed, resized and moved at 0, and the
rerouted nets at 74: the 24 nets in the band, up to two neighbours of each,
and the two supplies. A new fault moves one M2 wire of the ECO's DEF to end
0.012 um short of the west-facing edge, and the floorplan check then fails
with ``1 shapes break the edge clearance rule``.

Sign-off of the ECO in the working build
----------------------------------------

Before the release build, the ECO's layout was judged in the working build,
whose top ``final.def`` and ``final.gds`` equal release 1.0's (``f98e1920``
and ``1d464068``), in partial runs of ``mxu_eco1``:

* ``--only frozen,goals``: every kept item passes (netlist, logic,
  placement, base layers, clock tree, pins, pin order, outline, ports), with
  cells added, removed, resized and moved at 0 and 52 nets rerouted. This is
  the run in which the changed layers failed as listed layers.
* ``--only faults``: the three faults that run outside a release, the new
  one among them, are caught.
* 27 checks with ``--record`` (function, logic, timing and layout groups,
  without drc, lvs, mutants, levels and faults): all pass but power and
  drop, which stopped for want of the tile's whole run (``macro.report``),
  and the goals, which lacked the frozen figures in that run. A run of the
  tile's power alone did not serve, since the block then counted no tile
  power (15.2 mW). The block's configuration now states each tile's power
  as the tile's recorded 11.6256 mW, and the power check alone then gave
  201.2 mW, recorded with the rest.
* The own checks: floorplan (both levels pass the clearance rule), scan
  shift through the tile's 4 chains and the top's 21, and the hand-off check on views written from
  the ECO's layout (``handoff check: PASS (0 faults, 201 s)``).

======================================  ====================  ====================
figure                                  release 1.0           ECO, working build
======================================  ====================  ====================
shapes breaking the clearance rule      4,638                 0
setup slack at SS (func)                +54.7 ps              +54.7 ps
hold slack at FF (func)                 +11.4 ps              +11.4 ps
signal wire length                      333,938 um            333,946 um
power on the sustained workload, TT     201.2 mW              201.2 mW
cells added, removed, resized, moved    n/a                   0, 0, 0, 0
nets rerouted                           n/a                   52 (50 signal, 2 supply)
======================================  ====================  ====================

DRC draws
---------

``runs/drc_windows.py`` now also lists the windows along the notch's two
inner edges: column 32 from row 0 to 13 and row 13 from column 32 to 42 of
the top's 43 x 57 windows of about 10 um, 24 in all. The release draw of the
ECO's layout (the default seed, in runs B and RB of the integration notes)
lies in 471 distinct windows and checks 12 of the 24, the same in the whole
run and the release run::

    notch edges: 12 of 24 windows checked: [(32, 0), (32, 1), (32, 2), (32, 3), (32, 5), (32, 7), (32, 9), (32, 13), (35, 13), (38, 13), (40, 13), (42, 13)]
    notch edges not checked: [(32, 4), (32, 6), (32, 8), (32, 10), (32, 11), (32, 12), (33, 13), (34, 13), (36, 13), (37, 13), (39, 13), (41, 13)]

That is half, not fewer, so no further draw of the top was needed. A draw
with seed 3, started earlier on the working build's GDS (the same file), was
stopped by our memory guard while the tile's release runs ran, and gave no
verdict.

The tile's centre window (4, 4) had been in none of eighteen draws. Twelve
more draws of the tile (seeds 18 to 23 and 33 to 38, ``--only drc``, each in
its own folder at ``-j 2``) passed with no judged marker, and none of them
took (4, 4) either, so it remains unchecked after thirty draws. The other
eighteen of the thirty planned draws were stopped, because the block's two
sign-off runs needed the memory.

Release build
-------------

The release build of commit ``c12e1b1`` started at 16:08 from a clean clone
with an empty build folder, as for release 1.0: ``make -k signoff`` with
``SIGNOFF_FLAGS="-j 7 --record"``, the release runs of both levels beside it
and ``make handoff`` at the end. ``make ci`` passed beside it on a clean
clone of the same commit with an empty home folder, in 1,285 s.

Two things went wrong on the way, and neither is a fault of the design:

* The top's release run, started beside the whole run, stopped at once
  (``mv: cannot stat 'build/tools/versions.txt.new'``), since both makes
  wrote the same temporary file of the version check. It was started again
  at 17:11. Commit ``f563156`` gives each make its own temporary file.
* At 17:30 the kernel killed the whole run of ``mxu_eco1`` for memory
  (``Out of memory: Killed process ... (python3) ... anon-rss:26084124kB``),
  after 15 of its checks had passed (frozen among them). The sign-off's
  main process grows to about 26 GB on the top with a ``[frozen]`` table,
  and two such runs do not fit in 47 GB. We added 40 GB of swap and started
  the top's whole run again at 17:40 with ``make signoff-top
  SIGNOFF_FLAGS="-j 8 --record"``, beside the release run. The tile's whole
  run (``SIGNOFF PASS mxu_tile: 28 passed``) and the tile's release run
  (``SIGNOFF PASS mxu_tile: 29 passed``) had ended before. The own checks
  ran at the end of the first ``make signoff`` on the killed run's folder,
  so they are run again once the new whole run has ended.

The tile's lock check was not applicable in both tile runs, because the
clone stood in a folder where the sign-off found no locked limits to compare
with. They were linked in before the top's runs, which compare the lock.

Results
-------

============================================  ==========================================
run                                           result
============================================  ==========================================
``mxu_tile`` whole run (``-j 7 --record``)    ``SIGNOFF PASS mxu_tile: 28 passed``
``mxu_tile`` release run (``-j 7``)           ``SIGNOFF PASS mxu_tile: 29 passed``
``mxu_eco1`` whole run (``-j 8 --record``)    ``SIGNOFF PASS mxu_eco1: 32 passed; not applicable: antenna, record``
``mxu_eco1`` release run (``-j 7``)           ``SIGNOFF PASS mxu_eco1: 33 passed; not applicable: antenna``
own checks, second whole run's netlists       every check passes
``make handoff``                              ``handoff check: PASS (0 faults, 171 s)``, 22 files
``make ci``, clean clone, empty home folder   passed in 1,285 s
============================================  ==========================================

The block's figures equal those of the working build and, but for the wire
length, release 1.0's: setup +54.7 ps at SS, hold +11.4 ps at FF, 201.2 mW,
and the own checks' flat timing (+2.3 ps worst of 9,520 paths), block clock
(524.7 ps insertion and 29.0 ps skew at SS, 336.4 ps and 47.0 ps at FF) and
slack inside the tiles (+28.9 ps setup, +9.4 ps hold). The static drop is
1.27% on VDD and 1.33% on VSS, as in release 1.0. The ``--record`` runs
wrote ``runs/signoff.csv`` with the figures that the working build's partial
runs had recorded, so the clone's tree stayed clean.

Times, from the build's time log: the tile's runs 16:10 to 16:46, the
block's release run 17:11 to 20:15, its second whole run 17:40 to
20:28, ``make handoff`` 20:31.
