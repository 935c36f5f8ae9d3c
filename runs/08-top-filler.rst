Top on plain filler: signed off
===============================

Review R6 allowed decap only where the drop map asks for it. The whole run
of ``runs/07-top-whole-run.rst`` read a worst static drop of 1.36% of the
supply, against the top's limit of 2.0% (its share of the 3% in the
specification's Power section). That leaves a third of the share and asks
for no decap, so the top's free rows now take plain fillers (``FILLER`` and
``FILLERxp5``) in place of the 212,691 decap cells.
Nothing else changed: the fill stage ran on the same routed database.

=========================  ==============  ==============
figure                     decap fill      plain filler
=========================  ==============  ==============
fill cells in the top      212,691 decap,  2,326,978
                           40,303 filler   filler
final DEF                  67 MB           243 MB
final GDS                  108 MB          253 MB
router markers after fill  0               0
whole sign-off run         76 min          134 min
DRC markers judged         0               0
=========================  ==============  ==============

The whole sign-off run of the top on commit ``591c3fe``, with
``--record``, ended:

::

    PASS  placement    4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, faults, record

Every figure that it recorded equals the decap run's: setup +57.5 ps at SS,
hold +12.7 ps at FF, 201.4 mW, drop 1.36% (9.5 mV); the Liberty gives the
decap cells no leakage, so they had added nothing to the power figure. The
deck again ran on 491 of the 2,451 windows, with 520,744 markers in stock
rules and none in others. Checks that read every instance finished later in the
run: crossings at 1,125 s against 93 s, LVS at 1,955 s against 1,490 s, and
routing last, after 2 hours; the DRC windows took 18 MB each, against 13.

The mutation run left the same four survivors (2 and 29 in all modules, 96
and 105 in the control), which stay weaknesses of the bench.

The project's own checks, run again on this run's netlists and parasitics,
pass with the figures of ``runs/07-top-whole-run.rst`` (flat timing +2.3 ps,
tile instances 237.7 to 292.0 ps, block clock 528.0 ps and 33.2 ps, scan
shift, reset X, tile latency). The floorplan check on the final DEF, run by
hand, counts 22,979 logic cells, 393 clock-tree cells, 12,190 taps,
2,326,978 fillers and no decap in the top; the channels between tiles hold
320 taps, 12,428 fillers and 6 clock buffers.
