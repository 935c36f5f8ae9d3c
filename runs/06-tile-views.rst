Tile views from the sign-off extraction
=======================================

The flat-timing check of the hierarchy failed at 12.7 ps against its 10 ps
limit: setup at SS into every tile's ``a_in_ctrl[9]``, and 11.9 ps into
``a_in_ctrl[8]`` (the flush inputs of local rows 1 and 0), always slower on
the tile's timing model than flat. The difference was the same in every tile,
so it lay in the model, not in the top's wires.

Cause
-----

One path, ``u_tile_1_1/a_out_ctrl[9]`` to ``u_tile_1_2/a_in_ctrl[9]``, read
from both views in one timer session each, with the top's netlist and
parasitics of the second whole top run and the tile's of its sign-off run:

==================================  ========  ========  =====
part of the path                    flat      model     model
                                                        less flat
==================================  ========  ========  =====
clock pin to output, derated        442.9 ps  448.6 ps  +5.7
input pin to capture, as a setup    134.1 ps  142.0 ps  +7.9
==================================  ========  ========  =====

The tile's views had been written from the layout tool's own extraction,
while sign-off and the flat check read OpenROAD's. On the routed tile the
layout tool's extraction gave 24.27 pF over the 32,203 nets that both files
hold, OpenROAD's 21.93 pF (10.6% less), with the same rules file and cut
resistances. The long fan-out trees behind the flush inputs gained the most.
OpenROAD, run on the same odb as sign-off's own script, gave sign-off's
figures exactly.

Change
------

The tile's views are now written from a SPEF that OpenROAD extracts from the
final DEF, with the rules file's one model and the platform's cut
resistances, as sign-off does. The top's floorplan and placement stamps now
read the tile's timing models by content: before, they held only the file
names, so new models of the same name redid the top from the clock tree on
and kept the old placement.

Result
------

With the new models against the same top layout as above, the flat check
gave a worst difference of +2.1 ps (setup at SS, a drain path out of
``u_tile_3_1``) and +0.7 ps at FF hold, over 9,520 paths. The figures on the
rebuilt top are in the top's sign-off record.
