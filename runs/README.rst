Runs
====

One row per run that decided something. Slack figures are at SS (setup) and
at the worst corner (hold), in ps, from the flow's own reports unless the row
says sign-off. Overflow is global-route overflow, DRC the router's violations.

===  =======================  =======  ================  =====  =========  ========  ===  ==========  ==========================
run  level, depth             stage    WNS               TNS    hold       overflow  DRC  area um2    record
===  =======================  =======  ================  =====  =========  ========  ===  ==========  ==========================
01   tile, 4 and 2            synth    -89.7, -69.6 (e)  n/a    n/a        n/a       n/a  4253, 3945  ``01-depth-choice.rst``
02   tile, 4                  place    +53.9             0      n/a        n/a       n/a  4686        ``02-first-placement.rst``
03   top, 4                   place    -36.1             -88.9  n/a        n/a       n/a  n/a         ``02-first-placement.rst``
04   tile, 4                  route    +26.8 (s)         0      +9.0 (s)   0         0    4956        ``02-first-placement.rst``
05   tile, 2                  route    +17.9 (s)         0      +9.8 (s)   0         0    4560        ``03-tile-signoff.rst``
06   tile, 2, lower latency   signoff  +30.4 (s)         0      +9.4 (s)   0         0    4554        ``03-tile-signoff.rst``
07   top, 2                   route    +45.2 (s)         0      +11.7 (s)  0         0    3592        ``04-top-route.rst``
08   top, 2, tie net renamed  signoff  +45.2 (s)         0      +11.7 (s)  0         0    3592        ``05-top-signoff.rst``
09   tile, 2, same layout     signoff  +30.4 (s)         0      +9.4 (s)   0         0    4554        ``06-tile-views.rst``
10   top, 2, new tile views   signoff  +57.5 (s)         0      +12.7 (s)  0         0    3605        ``07-top-whole-run.rst``
11   top, 2, plain filler     signoff  +57.5 (s)         0      +12.7 (s)  0         0    3605        ``08-top-filler.rst``
12   tile, 2, feed points     signoff  +30.4 (s)         0      +9.4 (s)   0         0    4554        ``09-review-cases.rst``
13   top, 2, CONFIG reload    signoff  +79.3 (s)         0      +11.6 (s)  0         0    3657        ``09-review-cases.rst``
14   tile, fault fails        signoff  +30.4 (s)         0      +9.4 (s)   0         0    4554        ``10-closure.rst``
15   tile, clean build        signoff  +30.4 (s)         0      +9.4 (s)   0         0    4554        ``10-closure.rst``
16   tile, clean build        release  +30.4 (s)         0      +9.4 (s)   0         0    4554        ``10-closure.rst``
17   top, early C flush end   signoff  +54.7 (s)         0      +11.4 (s)  0         0    3606        ``10-closure.rst``
18   top, early C flush end   release  +54.7 (s)         0      +11.4 (s)  0         0    3606        ``10-closure.rst``
19   tile, drc seeds 1 to 9   drc      n/a               n/a    n/a        n/a       0    n/a         ``10-closure.rst``
20   both, mutant seeds 1, 2  mutants  n/a               n/a    n/a        n/a       n/a  n/a         ``10-closure.rst``
21   tile, release build      signoff  +30.4 (s)         0      +9.4 (s)   0         0    4554        ``11-release.rst``
22   tile, release build      release  +30.4 (s)         0      +9.4 (s)   0         0    4554        ``11-release.rst``
23   top, release build       signoff  +54.7 (s)         0      +11.4 (s)  0         0    3606        ``11-release.rst``
24   top, release build       release  +54.7 (s)         0      +11.4 (s)  0         0    3606        ``11-release.rst``
25   top, drc seed 1          drc      n/a               n/a    n/a        n/a       n/a  n/a         ``11-release.rst``
26   top, drc seed 1, again   drc      n/a               n/a    n/a        n/a       0    n/a         ``11-release.rst``
27   both, test mode bench    func     n/a               n/a    n/a        n/a       n/a  n/a         ``12-test-mode-ci.rst``
28   top, mutant seeds 1, 2   mutants  n/a               n/a    n/a        n/a       n/a  n/a         ``12-test-mode-ci.rst``
29   top seed 2, tile 10-17   drc      n/a               n/a    n/a        n/a       0    n/a         ``12-test-mode-ci.rst``
30   tile, test mode bench    signoff  +30.4 (s)         0      +9.4 (s)   0         0    4554        ``12-test-mode-ci.rst``
31   top, test mode bench     signoff  +54.7 (s)         0      +11.4 (s)  0         0    3606        ``12-test-mode-ci.rst``
32   top, release 1.0 layout  check    n/a               n/a    n/a        n/a       n/a  n/a         ``13-edge-clearance-eco.rst``
33   top, edge clearance ECO  eco      n/a               n/a    n/a        n/a       0    3606        ``13-edge-clearance-eco.rst``
34   top ECO, working build   signoff  +54.7 (s)         0      +11.4 (s)  0         0    3606        ``13-edge-clearance-eco.rst``
35   tile, release 1.1 build  signoff  +30.4 (s)         0      +9.4 (s)   0         0    4554        ``13-edge-clearance-eco.rst``
36   tile, release 1.1 build  release  +30.4 (s)         0      +9.4 (s)   0         0    4554        ``13-edge-clearance-eco.rst``
37   top ECO, release 1.1     signoff  +54.7 (s)         0      +11.4 (s)  0         0    3606        ``13-edge-clearance-eco.rst``
38   top ECO, release 1.1     release  +54.7 (s)         0      +11.4 (s)  0         0    3606        ``13-edge-clearance-eco.rst``
39   tile seeds 18-23, 33-38  drc      n/a               n/a    n/a        n/a       0    n/a         ``13-edge-clearance-eco.rst``
40   tile, 1.1 rebuild        timing   +30.4 (s)         0      +9.4 (s)   0         0    4554        ``14-flat-timing-scope.rst``
41   top ECO, 1.1 rebuild     timing   +54.7 (s)         0      +11.4 (s)  0         0    3606        ``14-flat-timing-scope.rst``
42   both, flat timing scope  check    n/a               n/a    n/a        n/a       n/a  n/a         ``14-flat-timing-scope.rst``
43   tile, 1.1 rebuild        signoff  +30.4 (s)         0      +9.4 (s)   0         0    4554        ``14-flat-timing-scope.rst``
44   top ECO, 1.1 rebuild     release  +54.7 (s)         0      +11.4 (s)  0         0    3606        ``14-flat-timing-scope.rst``
45   top ECO, bound in bench  bench    n/a               n/a    n/a        n/a       n/a  n/a         ``15-config-bound.rst``
46   tile, bound in bench     bench    n/a               n/a    n/a        n/a       n/a  n/a         ``15-config-bound.rst``
===  =======================  =======  ================  =====  =========  ========  ===  ==========  ==========================

Run 14 failed in its faults check (the tile's hop pin fault needed the top's
placed DEF) and run 18 in its faults check (the hand-off check's fault, whose
clean run fails); every other check of both passed. Runs 21 to 24 are the
build of Release 1.0 and all end in ``SIGNOFF PASS``. Run 25 was stopped for
memory after 66 of its 491 windows and gave no verdict; run 26 is the same
draw run alone afterwards. Runs 27 to 31 judge the files of the release
build again, on the bench of commit ``47a5409`` (reset in test mode), and
run 29 holds nine more DRC draws. Runs 30 and 31, the whole runs of commit
``f0a47fb``, end in ``SIGNOFF PASS``. Run 32 is the floorplan check with the edge
clearance rule on release 1.0's top, which fails with 4,638 shapes. Run 33
is the metal-only ECO, and run 34 the partial sign-off runs of its layout in
the working build (frozen, goals, faults and 25 more checks; power and drop
need the tile's whole run). Runs 35 to 38 are the build of release 1.1 and
end in ``SIGNOFF PASS``, and run 39 holds twelve more DRC draws of the tile.
Runs 40 and 41 are the timing checks alone (``--only timing``) on a rebuild
of commit ``be586ec`` whose layouts equal release 1.1's, and run 42 is the
flat timing check of commit ``f76943e`` on their netlists and parasitics.
Run 43 is the tile's whole run on that rebuild and run 44 the block's
release run, and both end in ``SIGNOFF PASS``. Runs 45 and 46 are the
bench, coverage, gate-level and mutation checks alone on the bench of commit
``cef1e06``, which asserts the CONFIG transfer bound, on a rebuild whose
layouts equal release 1.1's; every check that ran passed.

(e): synthesis's own estimate with ideal clocks. (s): figure from a sign-off run on the routed layout, partial (slack,
electrical, clocks, placement, routing) or whole. The top's area is its own
standard cells, without the tiles.
