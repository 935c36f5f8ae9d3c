Tile sign-off at depth 2
========================

The tile at depth 2 (88.56 um, 31,473 cells, 5,068 flops) was rebuilt after
two fixes found by the project's flat timing of the first routed top:

* The tile's views had been extracted with no via resistance, because the
  technology LEF gives none and the flow had not set the platform's. Flat
  timing then read some hops up to 12.7 ps slower than the top on the tile
  models. The flow now sets the platform's cut resistances before every
  extraction.
* In place, the top's clock slew at the tile pin (62 ps) put every tile's late
  arrival at about 305 ps, past the 300 ps bound. The tile's root chain now
  aims 5 ps lower.

======================================  ===============  ===============
figure (SS unless noted)                before           after
======================================  ===============  ===============
register latency, nominal               255.7-264.7 ps   244.5-254.2 ps
register latency, derated               234.9-286.7 ps   223.9-275.9 ps
setup slack                             +17.9 ps         +30.4 ps
hold slack (FF)                         +9.8 ps          +9.4 ps
======================================  ===============  ===============

The whole run (``signoff run signoff/mxu_tile.toml --record``) passed:

::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    SIGNOFF PASS mxu_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

Its notes say what it left out: the DRC deck ran on 36 of the die's 81
windows, LVS traced metal and vias to the cells' pins with no device
extraction (ASAP7 has no LVS deck), one set of RC rules serves both corners,
and the equivalence and gate-level runs compare ``scan_en`` = 0 only. Three
mutants survived in the tile (a B hop flush bit stuck at 0, a leading-zero
group term of the sum's magnitude, and the drop test of a wide sum shift);
they stand as weaknesses of the bench until cases reach them.
