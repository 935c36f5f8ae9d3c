Second reading of the plan: CONFIG reload and tile feed points
==============================================================

A second reading of the plan gave five cases, each now a row of the design
review (R10 to R14). Each was tried on the design of commit ``b459c5f`` with a
new bench run, model test or sign-off setting before anything else changed.

CONFIG transfer across a core reset
-----------------------------------

The new run ``config_reset`` resets the core alone at seven phases of a
CONFIG transfer, with pulses of 2 and 80 cycles, after odd and even numbers
of earlier writes, and also resets the ring alone and both together. On the
RTL of ``b459c5f`` it failed in the case that the review predicted for the
plan's toggles, in a four-phase form. An 80-cycle core reset that began after
the core had raised its acknowledge let the ring see the acknowledge and
finish the handshake while the core was held in reset:

::

    core loads 0x0000 and raises the acknowledge       clk edge 2212
    rst_n low                                          clk edges 2214 to 2293
    ring drops the request                             about clk edge 2224
    core drops the acknowledge, reload flag clears     clk edges 2226, 2227
    STATUS reads 0x0000, CONFIG reads 0x0000           clk edge 2251
    first product after that read                      uses 0x0003 (248 wrong D words)

The new run ``ring_first_flit`` showed a second fault, in the RTL since RTL
freeze. STATUS[0] read 0 in the first flit after a ring reset, although the
interface note says it reads 1 until the reset value has been resent, and a
CONFIG write in that flit was taken and the resend skipped.

The fix (commit ``970aca5``): a core reset sets a stale flag in the core,
which crosses to the ring through ``mxu_sync``. The ring sends its CONFIG
again while it sees the flag and no transfer is pending, and the core loads
it after the reset, also while its acknowledge is still high from before.
The ring refuses writes while the flag is seen and while its reset value waits
to be resent, and STATUS[0] shows both. Both runs then passed, as did every
other bench run. The top's own cells went from 13,879 to 13,898 in synthesis.

The bench's ``pause`` run then failed under sign-off's mutation runs, which
build the bench with Verilator 5.046, although it passed in the project's
simulator. Verilator returned 0 for the second function call in an assignment
pattern, so the run's highest C lead became 0 and its own schedule check
fired. The lead list is now built one call at a time (commit ``ebeb05f``).

Cases that held only for the plan
---------------------------------

* A pause in the operand beats (R11): the specification already counts beat
  cycles, C bounds and D cycles from the product's first cycle. The ``pause``
  run (valids at 0 over beats 20 to 29, or 30 and 31, and the late beats sent
  after the pause) passes at C leads 15, 20 and 58.
* A second CONFIG write while the first is pending (R12): already dropped
  with STATUS[1] and the held word in its response. The ``ring`` run now
  sends such pairs at six points of a product against back-to-back products.
* The broadcast, permutation and pass order (R13): the interface note had
  formulas and now has tables. The model's tests hold it to the tables typed in
  as literals, and ``bcast`` covers every size with every block and every
  pattern, with the enables on and off.

Tile feed points
----------------

The tile's drop check was fed along its whole M5 straps, which are its supply
pins, while the top's check ends at the vias that land its M6 straps on them
(R14). The tile is now fed at those vias: 820 points per rail, read from the
top's floorplan by ``flow/top/tile_feeds.py``, which also checks that all
sixteen instances see the same points. The top's M6 pitch of 2.16 um puts a
via on every tile strap every 2.16 um, so the tile's figure barely moved
(both columns are sign-off's power and drop checks on the same routed tile, the
first with the configuration of ``b459c5f``):

=====================  =====================  =====================
tile drop check        whole M5 straps        820 via points a rail
=====================  =====================  =====================
VDD                    0.138% (0.96 mV)       0.141% (0.99 mV)
VSS                    0.130% (0.91 mV)       0.134% (0.94 mV)
=====================  =====================  =====================

Sign-off runs
-------------

The tile's whole run on commit ``1e62833`` ended in ``SIGNOFF PASS`` with its
figures unchanged in ``runs/signoff.csv``.

The top was rebuilt from synthesis on the new RTL, and its whole run on
commit ``ebeb05f``, with ``--record``, took 125 minutes and ended:

::

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  crossings    5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, faults, record

==============================  ==============  ==============
figure                          ``591c3fe``     ``ebeb05f``
==============================  ==============  ==============
setup slack, SS (func)          +57.5 ps        +79.3 ps
hold slack, FF (func)           +12.7 ps        +11.6 ps
power (workload, TT)            201.4 mW        201.8 mW
static drop, worst rail         1.36%           1.32% (9.2 mV)
top's synthesized cells         13,879          13,883
top's placed cells              23,372          23,637
DRC markers judged              0               0 (491 windows)
==============================  ==============  ==============

The mutation runs left the same four survivors as before (2 and 29 in all
modules, 96 and 105 in the control), none of them in the new logic.

The project's own checks on this run's netlists and parasitics pass: flat
timing of the hierarchy (9,520 boundary paths, worst difference +2.0 ps
against 10 ps), tile instances (237.8 to 292.0 ps derated), block clock
(527.5 ps insertion, 30.4 ps skew), scan shift on all 21 chains of the top
and 4 of the tile, reset X, tile latency and the
floorplan check. On the final DEF the floorplan check counts 23,183 logic
cells, 454 clock-tree cells, 12,190 taps, 2,325,110 fillers and no decap in
the top. CI (``.ci/run``) passed from a clean clone of ``ebeb05f`` with an
empty home folder in 31 minutes.

Not exercised: in every step of ``config_reset`` the core reloaded CONFIG
before the first product after the reset could start, so no product ran under
the reset value in that window, which the interface note allows.
