release-1.1: release 1.1 of both revisions
==========================================

Once the clean ``make signoff`` of commit c7658fc had given SIGNOFF PASS on both configurations
with the own checks passing (``base11-3``, ``flight11-2``), both were run with the release bars at
commit 25ce0bc, on the databases of that run, in the same checkout beside the locked files, so
the lock was compared. Commit 25ce0bc changes no flow, ECO, constraint or sign-off file against
c7658fc: it records the figures (runs/signoff.csv) and the documents, and its Makefile prints the
two verdicts at the end of ``make signoff`` again. Runs ``release-base-2`` and
``release-flight-2``, side by side on cores 0 to 6 and 7 to 13::

   signoff run signoff/aisd.toml --release -j 7 --out build/signoff/release-base-2
   signoff run signoff/aisd_flight.toml --release -j 7 --out build/signoff/release-flight-2

Nothing was open, and ``record`` compared every recorded figure. At a release the extra bench
does not count, so mutants read 28 of 30 and 17 of 20 (survivors 9 and 12 of all, 92, 103 and
107 of control), and DRC leaves out the kit's extra rules, which the runs of the clean rebuild
ran and passed. Each run took about 11 minutes. The check lines of each run follow.

Base revision (``release-base-2``)::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  crossings    8 of 8 items passed, 73 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  bench        16 of 16 items passed, 221 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  placement    3 of 3 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 270 s
   PASS  electrical   19 of 19 items passed, 271 s
   PASS  slack        42 of 42 items passed, 275 s
   PASS  corners      12 of 12 items passed, 275 s
   PASS  routing      6 of 6 items passed, 313 s
   PASS  clocks       16 of 16 items passed, 333 s
   PASS  constrained  19 of 19 items passed, 333 s
   PASS  exceptions   3 of 3 items passed, 333 s
   PASS  sdc          23 of 23 items passed, 333 s
   PASS  power        4 of 4 items passed, 342 s
   PASS  macros       15 of 15 items passed, 373 s
   PASS  ir           2 of 2 items passed, 442 s
   PASS  drc          3 of 3 items passed, 528 s
   PASS  gatesim      24 of 24 items passed, 540 s
   PASS  lvs          12 of 12 items passed, 578 s
   PASS  rtl          7 of 7 items passed, 643 s
   PASS  mutants      2 of 2 items passed, 658 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS aisd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Flight revision (``release-flight-2``)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  placement    3 of 3 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  crossings    8 of 8 items passed, 79 s
   PASS  grid         7 of 7 items passed, 127 s
   PASS  bench        16 of 16 items passed, 136 s
   PASS  electrical   19 of 19 items passed, 172 s
   PASS  parasitics   3 of 3 items passed, 172 s
   PASS  corners      12 of 12 items passed, 175 s
   PASS  slack        42 of 42 items passed, 175 s
   PASS  frozen       6 of 6 items passed, 202 s
   PASS  clocks       16 of 16 items passed, 310 s
   PASS  constrained  19 of 19 items passed, 311 s
   PASS  exceptions   3 of 3 items passed, 312 s
   PASS  sdc          23 of 23 items passed, 312 s
   PASS  coverage     3 of 3 items passed, 343 s
   PASS  routing      6 of 6 items passed, 360 s
   PASS  power        4 of 4 items passed, 395 s
   PASS  macros       15 of 15 items passed, 426 s
   PASS  gatesim      24 of 24 items passed, 501 s
   PASS  ir           2 of 2 items passed, 536 s
   PASS  lvs          12 of 12 items passed, 581 s
   PASS  drc          3 of 3 items passed, 601 s
   PASS  rtl          7 of 7 items passed, 665 s
   PASS  mutants      2 of 2 items passed, 674 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aisd_flight: 31 passed; not applicable: rebuilt, levels, faults
