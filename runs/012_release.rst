012: release 1.0
================

Release 1.0 was built and judged from a fresh clone of commit c9b1f3b with
an empty build folder. ``make gds project-checks views`` rebuilt the layout,
ran the project's checks and built the views in 12 min 23 s; the final DEF
is identical to that of record 011, and the kept abstract and timing models
equal the built ones. ``make signoff`` then found every prerequisite up to
date and ran the whole sign-off (18 min 47 s)::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 61 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fltx: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those recorded in runs/signoff.csv by record 011: setup
+12.5 ps, hold +3.7 ps, die 34,570 um2, frame latency 9,853 cycles, 446
cycles a symbol at L = 10, 200.0 mW. The release run on the same build,
``signoff run signoff/fltx.toml --release``, took 20 min 10 s and ended
(a selection of its check lines and its verdict)::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        42 of 42 items passed, 326 s
   PASS  ir           2 of 2 items passed, 1131 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 64 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fltx: 31 passed; not applicable: frozen, antenna, levels

CI (``.ci/run``) passed on a second fresh clone of the same commit in
13 min 12 s.

What 1.0 is
-----------

The routed, filled layout of the frozen RTL on the 1.4:1 die, signed off in
``func`` and ``shift`` at SS, TT and FF, with its views (runs/index.rst
lists the runs, doc/integration.rst the views). The memory timing and power,
and so the drop, rest on the installed memories' typical views and the
specification's allowance, and are estimates. Open items are in the README.
