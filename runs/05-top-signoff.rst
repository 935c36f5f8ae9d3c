Top sign-off on the depth-2 tile
================================

The first whole run of the top failed two checks in its first five minutes,
and we stopped it there:

::

    FAIL  equiv        fail macros: 2 of 4832 macro inputs differ from the synthesised
                       netlist: u_tile_0_3/tile_row[0], u_tile_0_3/tile_row[1]
    FAIL  crossings    unlisted/func: u_decode.config_ack (clk) to
                       u_ring.u_ack_sync.stages[0] (ring_clk)

The project's scan shift check had found the same fault as the equivalence
check: chain 19 read 58 unknown bits. Synthesis had merged the ``tile_row``
constants of ``u_tile_0_3`` onto the tie net of ``scan_out[19]``, which the
RTL ties low until the chains are stitched. When the stitch connected the
chain's last flop to the port, the tie net kept the port's name, so a netlist
written from the layout drove ``scan_out[19]`` twice and tied that tile's
``tile_row`` pins to the port. The stitch now renames such a net. The crossing
entry had named the acknowledge register wrongly, and a shift-mode entry for
the resets matched nothing because the shift constraints hold both resets.

The top was rebuilt from synthesis with the fixed stitch. The second whole
run failed structure alone, on the reserved instruction bits:

::

    FAIL  structure    22 unread inputs not listed under [[allow]]: a_instr[10],
                       a_instr[11], a_instr[12], a_instr[13], a_instr[14] and 17 more

They are now allowed as unread inputs, with the reason, and structure run
again alone passed (7 of 7). Every other check that the run finished passed:

::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed

It did not reach mutants, DRC, levels, goals and record. Mutants, levels
and goals then ran on their own (goals with the bench, whose figures they
read):

::

    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    figures: bench_drain_cycles=55 bench_macs_per_cycle=128 bench_dot_depth=2
             macs_per_cycle_per_depth=64

The seven arithmetic cases added after the first mutation run caught four of
its six survivors in all modules. Two remain, and we read both as unable to
change an output: a stuck B-infinity term of one lane's magnitude (the lane's
special flag already forces the result to infinity or NaN for the rest of the
product), and a flush tap of row 7's west skew one stage early (the same
flush reaches that element through the north skew in the same cycle). Two
control survivors remain as well: an element may insert into its D chain
during the flush, and a pass-3 D staging gate may open at every last k-step;
neither value reaches ``d_data`` under the protocol. Each stays a weakness of
the bench. We stopped it during DRC: at
424.7 x 561.6 um the deck checks 491 windows of the die, and 107 had run after
35 minutes, which would have put the end of the run about two and a half hours
later. The DRC items stand open in ``signoff/pending``.

=================================  ===========  ===========
figure                             first run    second run
=================================  ===========  ===========
setup slack, SS (func)             +45.2 ps     +45.2 ps
hold slack, FF (func)              +11.7 ps     +11.7 ps
static drop, worst rail            n/a          1.35% (VSS)
failed checks                      2 (stopped)  1 (structure)
=================================  ===========  ===========

The project's own checks on this layout and the run's netlists and
parasitics: scan shift passes on all 21 chains, block clock passes (546.9 ps
insertion, 54.8 ps skew), tile instances pass (221 to 291 ps derated in every
tile, every hop straight and matched), and flat timing fails by 2.7 ps: setup
at SS on each tile's ``a_in_ctrl[9]`` reads 12.7 ps worse on the tile's model
than flat, against a limit of 10 ps (24 of 4,760 paths over, hold at FF within
3.4 ps).
