The CONFIG transfer bound in the bench
======================================

The interface note (Configuration ring, Where requests meet, STATUS[0])
bounds a CONFIG transfer: with no reset, STATUS[0] reads 0 at most 8
``ring_clk`` cycles and 4 ``clk`` cycles after the write's edge, plus the
core's wait for a product boundary.
Until commit ``cef1e06`` no bench run asserted it. That commit adds the
assertion and a ring step that exercises it.

The check
---------

The bench records the time of every rising edge of ``clk`` and ``ring_clk``.
A CONFIG write counts once STATUS[0] has read 0 with both resets high, four
or more ``ring_clk`` edges after the last change of either reset, and once
the write's response shows the word written (a dropped write keeps the
pending transfer's edge). From then on every STATUS read is judged: a read of
1 later than the bound fails the run, and the first read of 0 ends the
transfer. The wait for a product boundary is taken from the products the
bench has started: the write reaches the core's load logic at the third
``clk`` edge after it at the earliest, and a product started by then holds
the load until the edge after its last beat. Any change of ``rst_n`` or
``ring_rst_n`` ends the watch until STATUS[0] reads 0 again.

The ring run ends with eight CONFIG writes, each followed by a STATUS read on
each of the next 24 ``ring_clk`` cycles and a read of CONFIG: six at -12 to
+46 ``clk`` cycles from a product's beat 0, with operand traffic running, and
two with the traffic stopped. The run fails if fewer than eight transfers
were judged. Every run prints the number of transfers and reads judged and
the first read of 0 that came closest to its bound.

The runs
--------

``make sim`` at commit ``cef1e06``, on the RTL, ``ring_clk`` at 5 ns and
``clk`` at 0.889 ns: all twelve runs end in ``BENCH PASS``.

===============  =========  =====  =====================================
run              transfers  reads  closest first read of 0, bound
===============  =========  =====  =====================================
ring             29         195    85.000 ns of 87.112 ns
config_reset     9          39     75.000 ns of 84.445 ns
ring_first_flit  2          8      75.000 ns of 89.778 ns
other nine       0          0      n/a
===============  =========  =====  =====================================

At the six points with traffic the first read of 0 came about 12 ns inside
the bound, and at the two idle points 30 ns after the write against a bound
of 43.556 ns.

Bad inputs
----------

Two scratch copies of the RTL replace the ring node's acknowledge
synchronizer, two stages deep, by a deeper one; each ran the ring run on the
bench of commit ``cef1e06``:

* four stages: ``BENCH FAIL`` with 11 errors, 10 of them from the bound, for
  example ``CONFIG write at ring edge 290: STATUS[0] still reads 1 at ring
  edge 302, 60.000 ns later, bound 57.778 ns``, and one an earlier STATUS
  expectation of the ring step (71.370 ns).
* three stages: ``BENCH FAIL`` with one error, that earlier STATUS
  expectation. The bound check judges no read of 1 past the bound, since one
  more stage adds 5 ns and the bound leaves about two ``ring_clk`` cycles of
  margin at every point that reads on each cycle. Its closest first read of 0
  is 55.000 ns against 47.111 ns, after a gap between reads of an earlier
  step, which the check does not judge.

Weak points: the check judges the documented bound, not the design's own
latency, and it judges only the clock ratio of the bench (5 ns against
0.889 ns). A first read of 0 that follows a gap across the bound is not a
failure.

Sign-off
--------

The layouts were rebuilt with ``make all`` at commit ``cef1e06`` from an
empty build folder on a new machine, in 9 min 54 s. The block's final DEF
and GDS (SHA-256 ``03ea8036``, ``dc0c33f1``) and the tile's GDS
(``0b8d229b``) equal release 1.1's.

On those layouts, at commit ``cef1e06``, each run with its own output
folder:

* ``signoff run signoff/mxu_eco1.toml --only lock,design,bench,coverage,gatesim -j 8``:
  lock, design (14 of 14), bench (16 of 16, 460 s), gatesim (24 of 24) and
  coverage (3 of 3) pass, and the run ends in ``SIGNOFF PARTIAL``, as a run
  of some checks does.
* ``signoff run signoff/mxu_eco1.toml --only mutants -j 6``: 2 of 2 items
  pass in 1,021 s, with the same four survivors as before (2, 29, 96, 105).

* ``signoff run signoff/mxu_tile.toml --only lock,design,bench,coverage,gatesim -j 7``:
  lock, design (14 of 14), bench (11 of 11, through the block), coverage
  (3 of 3) and gatesim (18 of 18) pass; ``SIGNOFF PARTIAL``.
* ``signoff run signoff/mxu_tile.toml --only mutants -j 7``: 2 of 2 items
  pass in 257 s, with the same three survivors as before (1, 19, 92).

No other check ran on this commit. The bench change touches no file of the
layouts, so the whole runs of release 1.1 still stand for them.
