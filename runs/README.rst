Runs
====

One row per run that decided something. Slack figures are at SS (setup) and
at the worst corner (hold), in ps, from the flow's own reports unless the row
says sign-off. Overflow is global-route overflow, DRC the router's violations.

=====  ==========================  ======  ==========  ===========  =======  ========  =====  ==========  =====================================
run    level, depth                stage   WNS         TNS          hold     overflow  DRC    area um2    record
=====  ==========================  ======  ==========  ===========  =======  ========  =====  ==========  =====================================
01     tile, 4 and 2               synth   -89.7/-69.6  (estimate)  n/a      n/a       n/a    4253/3945   ``01-depth-choice.rst``
02     tile, 4                     place   +53.9       0            n/a      n/a       n/a    4686        ``02-first-placement.rst``
03     top, 4                      place   -36.1       -88.9        n/a      n/a       n/a    n/a         ``02-first-placement.rst``
04     tile, 4                     route   +26.8 (s)   0            +9.0 (s) 0         0      4956        ``02-first-placement.rst``
=====  ==========================  ======  ==========  ===========  =======  ========  =====  ==========  =====================================

(s): figure from a partial sign-off run (slack, electrical, clocks,
placement, routing) on the routed layout.
