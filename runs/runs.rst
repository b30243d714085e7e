Runs
====

Each run is named by the stage it decided and a number. Figures are at the slow corner in
``func`` unless stated. Placement timing uses ideal clocks; hold misses at the SRAM inputs wait for
the clock tree and hold repair.

=========  ========  ==============  =========  ========  =======================  ========  =====  ============================
Run        Commit    Stage reached   WNS (ns)   TNS (ns)  Hold WNS slow/fast (ns)  Overflow  DRC    Area
=========  ========  ==============  =========  ========  =======================  ========  =====  ============================
bench-1    9820806   RTL bench       n/a        n/a       n/a                      n/a       n/a    n/a
mut-1      9820806   mutants         n/a        n/a       n/a                      n/a       n/a    n/a
bench-2    5579859   RTL bench,      n/a        n/a       n/a                      n/a       n/a    n/a
                     mutants
place-1    db444e6   detailed        +0.576     0.000     -0.693 / -0.281          n/a       n/a    cells 675,612 um2, macros
                     placement                                                                        870,496 um2, core 2,921,851
                                                                                                      um2, 52.92%
place-2    5579859   detailed        +0.911     0.000     -0.699 / -0.284          n/a       n/a    cells 674,177 um2, macros
                     placement                                                                        870,496 um2, core 2,905,921
                                                                                                      um2, 53.16%
route-1    5579859   GDS, sign-off   -1.553     -23.64    -0.0002 fast (func)      0         0      cells 704,844 um2, die
                     of timing and                                                                    2,981,900 um2
                     layout
route-2    9623e1e   GDS, scan       +0.543     0.000     +0.116 / +0.037          0         0      cells 801,264 um2, die
                     (flow's own)                                                                     3,143,800 um2, 54.53%
signoff-1  e1712f5   every check     +0.697     0.000     +0.151 / +0.062 (func),  0         0      as route-2
                     on route-2                           +0.017 fast (shift)
signoff-2  a644e35   every check,    +0.697     0.000     as signoff-1             0         0      as route-2
                     --record, PASS
signoff-3  c937476   clean make      +0.697     0.000     +0.151 / +0.062 (func),  0         0      route-2 rebuilt, same DEF
                     signoff, base                        +0.017 fast (shift)                       and netlist
=========  ========  ==============  =========  ========  =======================  ========  =====  ============================

Flight revision
---------------

Runs of the flight ECO (``make flight``) on the base's routed database, and their sign-off runs
on the flight configuration. Hold is at the fast corner, by the flow's extraction for the ECO
trials and by sign-off's for the sign-off runs. Commit "none" marks a trial of scripts that were
changed again before they were committed.

=============  ========  =================================  ===================  ===============  =====================
Run            Commit    What                               Added/resized/moved  Hold fast (ns)   Result
=============  ========  =================================  ===================  ===============  =====================
flight-size-1  a712af1   base (route-2) with the flight     n/a                  +0.042 func,     58 slew pins on 12
                         constraints, sign-off timing                            -0.003 shift     nets, 2 removal misses
eco-1          none      hold margin 0.02 ns, one round     7 / 8 / 5            -0.023           trunk rerouted, new
                                                                                                  nets unrouted
eco-2          none      margin 0.06 ns, second round       200 / 8 / 6          n/a              DRT-0206, trunks open
eco-3          af8785f   second round only on a miss        158 / 8 / 5          +0.011           157 nets unrouted
flight-sign-1  af8785f   sign-off of eco-3 (stopped)        n/a                  n/a              parasitics fail
eco-4          12a588b   full global route for guides       157 / 8 / 5          +0.005           trunks open
flight-sign-2  12a588b   sign-off of eco-4                  155 / 8 / 5          n/a              routing, LVS, DRC,
                                                                                                  parasitics fail
eco-5          c937476   open nets routed again             157 / 8 / 5          +0.057           clean
flight-sign-3  c937476   sign-off of eco-5, routing,        155 / 8 / 5          +0.080           all run groups pass
                         timing, LVS and frozen groups
flight-sign-4  c937476   clean make signoff, flight,        155 / 8 / 5          +0.080           SIGNOFF PASS, own
                         --record                                                                 checks pass
release-1      22eaa1a   --release on both configurations   155 / 8 / 5          +0.080           SIGNOFF PASS on both,
                         (runs/release-1.rst)                                                     release 1.0
=============  ========  =================================  ===================  ===============  =====================


Hand-off views
--------------

``views-base-1`` (route-2 database, commit cd0aaf5's scripts) and ``views-flight-1`` (eco-5
database, which has the same DEF as ``flight-sign-4``) ran ``make views`` and ``make
check-views``. Every check passed on both, and each check was seen to fail on an altered copy in
``views-base-1`` (doc/integration.rst, section Views).

Release 1.1
-----------

========  ========  ====================================================  ==============================
Run       Commit    What                                                  Result
========  ========  ====================================================  ==============================
route-3   92c8460   bank gates, load-sized tree, power recovery; ties     skew 0.590 ns, 658 hold cells
          (less     one per pin
          ties)
pw-1      92c8460   sign-off power of route-3                             57.82 mW (runs/power-1.1.rst)
route-4   92c8460   shared ties (880), smaller outline                    skew 0.670 ns, over the limit
route-5   d1bf9ac   branch means balanced with delay stages               skew 0.643 ns, over the limit
base11-1  d1bf9ac   full sign-off of route-5                              57.93 mW; clocks (clock slew)
                                                                          and slack (rst_n removal) fail
eco-6     none      1.0 route step repeated on eco-5's input              same 9 clock nets changed
eco-7     none      clock nets made special                               DRT-0300, 327 nets unwired
eco-8/9   none      clock wires held as fixed copies                      crash; 2 clock nets unwired
eco-10    fe5c76c   held clock wires, hold margin 0.005 ns, 1.0 base      0 clock nets changed,
                                                                          18 / 8 / 6 cells, no sign-off
eco-11    none      1.0 route step on the unchanged base                  trunks rerouted, 2 opens
hold-gap  fe5c76c   flow extraction against flight-sign-4, fast corner    worst gap +4.8 ps
-1                                                                        (runs/hold-gap.rst)
route-6   8f3ccdf   gate buffers, leaf slew from the typical limit,       skew 0.478 ns, 504 hold cells,
                    balance on global routes, rst_n removal repair        setup +0.322 ns (flow)
base11-2  8f3ccdf   full sign-off of route-6                              29 pass, record fails (no
                                                                          --record); 58.11 mW
eco-12    8f3ccdf   flight ECO on route-6                                 22 / 6 / 4 cells, 0 clock
                                                                          nets changed
flight11  8f3ccdf   full sign-off of eco-12                               timing passes (setup +0.543,
-1                                                                        hold +0.036 ns); 8 checks fail
                                                                          to read a net name that
                                                                          starts with a digit
views-    8f3ccdf   views of route-6 and eco-12, grid of route-6          base passes; flight netlists
base-2,                                                                   fail to read (same name);
views-                                                                    grid kept, 0.134% block drop
flight-2
grid-2
ci-11     c7658fc   .ci/run in a clean clone, empty HOME, cores 8-14      passes, 9 minutes 
base11-3  c7658fc   clean make signoff beside the locked files, empty     SIGNOFF PASS, 29 pass, with
                    build folder, 8 threads: base                         --record; 58.11 mW, setup
                                                                          +0.546, hold +0.056 ns; same
                                                                          figures as route-6, base11-2
flight11  c7658fc   same run: flight ECO and its sign-off                 SIGNOFF PASS, 30 pass; 11 / 6 /
-2                                                                        4 cells, 0 clock nets changed;
                                                                          58.12 mW, setup +0.543, hold
                                                                          +0.036 ns; own checks pass on
                                                                          both (106 minutes in all)
views-    c7658fc   views of base11-3 and flight11-2 on core 14           all 60 checks pass on each
base-3,
views-
flight-3
release-  25ce0bc   signoff run --release on the databases of base11-3    SIGNOFF PASS on both, nothing
base-2,             and flight11-2 (runs/release-1.1.rst)                 open, record compared
release-
flight-2
========  ========  ====================================================  ==============================

Records: runs/route-1.1.rst, runs/power-1.1.rst, runs/eco-clock.rst, runs/hold-gap.rst,
runs/views-1.1.rst, runs/release-1.1.rst, doc/revision_tables.rst.

Release 1.2
-----------

========  ========  ====================================================  ==============================
Run       Commit    What                                                  Result
========  ========  ====================================================  ==============================
t11       33102b8   1.1 base rebuilt; sign-off timing; classes at         setup +0.546, hold +0.056 ns
                    6.667 ns (runs/grade-150.rst)                         (as base11-3); at 6.667 ns 4
                                                                          endpoints fail, worst -0.227
gap-1     87d1534   flow timing against t11, kit and platform Liberty     gap -0.224 ns setup, -0.023 ns
                                                                          hold with the kit's; 0.000 on
                                                                          both worst slacks with the
                                                                          platform's
g150-1    bf2c989   150 MHz grade to GDS, kit Liberty                     flow +0.115 ns extracted
                                                                          (+0.223 ns by sign-off's
                                                                          Liberty)
ecotest   87d1534   flight steps 1 to 3 on g150-1, sizing step forced     5 cells sized up, +0.223 to
                                                                          +0.406 ns
rel1      87d1534,  both grades from an empty build folder, flights,      150 MHz +0.362 / +0.015 ns;
          ef63b69   sign-off of four configurations                       134.4 MHz fails capacitance at
                                                                          one SRAM output (64.07 fF);
                                                                          stopped
rel2      87d1534   release run: make signoff from detailed routing on;   150 MHz: SIGNOFF PASS, base
          to        sign-off runs base12, flight12, base150,              +0.362 / +0.015 ns, 64.52 mW;
          38626a8   flight150 with --record                               flight 22 / 7 / 6 cells;
                                                                          134.4 MHz: OPEN (64.07 fF);
                                                                          own clock skew 0.610 to
                                                                          0.684 ns fails
ci-13     0ebcb35   .ci/run in a clean clone, empty HOME, 8 threads       passes, about 9 minutes
rel3      f1a3d12   make signoff --record from an empty build folder,     all four SIGNOFF PASS; setup
          to        continued at a5c7709, 198aba0, 129b325 from the       +0.482 / +0.173 ns (134.4 /
          dc774eb   first changed stage; 134.4 MHz sign-off again at      150 MHz base); skew 0.414 /
                    dc774eb (pending rows removed)                        0.433 ns; 150 MHz base under
                                                                          the 0.27 ns flight margin
release-  dc774eb   signoff run --release on the four databases of rel3   SIGNOFF PASS on all four,
rel3                                                                      record compared
rel4      7687e01   make signoff --record from detailed routing on, on    all four SIGNOFF PASS (sign-off
                    rel3's global-route databases; route repair aims at   runs rel4-base134,
                    0.33 ns of setup                                      rel4-flight134, rel4-base150,
                                                                          rel4-flight150); setup +0.482
                                                                          / +0.294 ns (bases); own
                                                                          checks pass
release-  7687e01   signoff run --release on the four databases of rel4   SIGNOFF PASS on all four, record
                                                                          compared (30, 31, 30, 31)
rel4
ci-14     2036d7a   .ci/run in a clean clone, empty HOME, cores 0-7       passes, about 10 minutes
rel5      f4f75a5   make signoff --record from a fresh clone with an      all four SIGNOFF PASS (sign-off
                    empty build folder, 8 flow threads a grade, 4 a       runs rel5-base134,
                    sign-off run; 2 h 12 min                              rel5-flight134, rel5-base150,
                                                                          rel5-flight150); netlists and
                                                                          DEFs equal rel4's, same figures;
                                                                          own checks pass
release-  f4f75a5   signoff run --release on the four databases of rel5   SIGNOFF PASS on all four, record
rel5                                                                      compared (30, 31, 30, 31)
views-    f4f75a5   make views check-views of all four revisions of       check-views FAILS on each: SPEF
rel5                rel5                                                  coverage, 40 packer gates that
                                                                          drive nothing; 57 of 60 pass
ci-15     c2c731d   .ci/run in a clean clone, empty HOME, cores 0-7       passes, 9 min 45 s
========  ========  ====================================================  ==============================

Records: runs/grade-150.rst, runs/release-1.2.rst.

Release 1.3
-----------

The two-engine derivative and findings H1 and H2 on both grades, 5 flow threads a design.

========  ========  ====================================================  ==============================
Run       Commit    What                                                  Result
========  ========  ====================================================  ==============================
fp2e-a    4485047   derivative, plan's rows (north frame, demod A),       HPWL 1,239,869 um; global route
                    to global route                                       0 overflow, 2,272,312 um,
                                                                          setup +0.022 ns
fp2e-b    4485047   derivative, north sample, demod A; south frame,       HPWL 1,235,665 um; global route
          and rows  demod B, extrinsic; to global route                   0 overflow, 2,248,624 um,
                                                                          setup +0.152 ns; chosen
dev13-1   00835c7   both grades from synthesis with H1 and H2, to GDS     134.4 MHz setup +0.484 ns
                    (134.4 MHz flight too)                                (flow), flight 9 added; bands
                                                                          hold the delay cells
dev2e-1   4485047   fp2e-b to GDS and flight; sign-off run                29 of 30 pass (record: no row
          and rows  dev2e-1-base                                          yet); 42.681 mW, +0.401 ns;
                                                                          check-unloaded FAILS on 2
                                                                          packer buffers
dev2e-2   c2daf92   derivative from synthesis with the scan stitch        check-unloaded passes; setup
          and rows  sweep, to GDS and flight                              +0.431 ns (flow), flight 1
                                                                          added
rel6      b3c8253   make signoff from a fresh clone; stopped after 30     stopped: the commit still held
                    minutes                                               arrangement A's rows
ci-16     f5265d8   .ci/run in a clean clone, empty HOME, cores 10-14,    passes, about 12 minutes
                    beside rel7
rel7      f5265d8   make signoff --record from a fresh clone with an      PASS --record and --release on
                    empty build folder, 5 flow threads a design, 4 a      aisd, aisd_150, aisd_2e,
                    sign-off run; then signoff run --release on each      aisd_2e_flight; both grade
                                                                          flights' runs killed (out of
                                                                          memory), rerun; own checks and
                                                                          check-views pass on all six
========  ========  ====================================================  ==============================

Records: runs/release-1.3.rst, runs/odb-bytes.rst.

Release 1.3, presetn mend
-------------------------

The APB interface's mend (commit fe6eae0) and a new layout and sign-off of all six
configurations, 5 flow threads a design (CPUs 0-4, 5-9 and 10-14).

========  ========  ====================================================  ==============================
Run       Commit    What                                                  Result
========  ========  ====================================================  ==============================
presetn   fe6eae0   make check-presetn on the synthesized netlists        FAIL before the mend (10
          to        before and after the mend and on a broken copy;       endpoints), PASS after it,
          554b4d7   bench, coverage, mutants, four-state run              FAIL on the broken copy; bench
                                                                          16 of 16 (runs/presetn.rst)
rel8      8c3b10a   make signoff from a fresh clone with an empty build   stopped: the 150 MHz base's
                    folder                                                route stage ended twice with
                                                                          signal 11 in the first repair
                                                                          round's incremental global
                                                                          route (2,164 nets)
replay-1  8c3b10a   that round replayed from the database saved at its    end_incremental passed, same
                    start, in a new OpenROAD session                      2,164 nets; commit 970fe07
                                                                          runs the rounds in a session of
                                                                          their own
rel8      970fe07   rel8 again from its global routes                     cut off when the machine was
                                                                          shut down; no result
ci-17     970fe07   .ci/run in a clean clone, empty HOME, nice 10,        passes, 16 min 9 s
                    beside rel9
rel9      970fe07   release run from a fresh clone with an empty build    derivative base: lvs opens and
                    folder: layout, sign-off with --record and then       parasitics FAIL on clk_band_0,
                    --release (first attempt with both flags in one run   open in three pieces; its
                    refused by signoff)                                   flight's ECO route stops on it
rel9      0517029   the same folders, from the route stage's databases,   --record: SIGNOFF PASS on all
                    with the open-net stage 6_5_open; sign-off runs       six; --release: PASS on all
                    rel9-CONFIG, --record then --release                  six;
                                                                          setup +0.486, +0.356, +0.546
                                                                          ns (bases)
own-rel9  4620685   own checks, check-clock-wires, views, check-abstract  all pass on all six revisions
                    and core-slew on rel9's databases
ci-18     ef0b81a   .ci/run in a clean clone, empty HOME, nice 19,        passes, 15 min 53 s
                    beside rel9's sign-off runs
========  ========  ====================================================  ==============================

Record: runs/release-1.3.rst, section Release run on the presetn mend.

Release 1.3, antenna diodes
---------------------------

========  ========  ====================================================  ==============================
Run       Commit    What                                                  Result
========  ========  ====================================================  ==============================
diode-1   none      diodes inserted by hand on the derivative's           3,032 pins before the tree
                    placed and clock-tree databases (reach 20 um)         (clock sinks included);
                                                                          after the tree, 2,298, of
                                                                          which 1,943 lost their diode
                                                                          to legalization before the
                                                                          bands opened, none after
antbrk-1  none      strict antenna deck on the 256x16 macro with a        12 items, ratio 304.5, FAIL;
                    Metal2 plate on A_ADDR[0], and with a diode joined    with the diode: 0 items
                    to the plate
rel10     92412cd   release run, empty build folder on a new machine:     stages unchanged by the later
                    synthesis to the repaired tree                        commits
rel10     5de583f   global route of all three                             grades stopped: 31 input pins
          to                                                              without a diode; 150 MHz:
          3906acf                                                         hold buffer without one;
                                                                          derivative: integer sort
                                                                          (runs/antenna.rst)
rel10     3906acf   route stages of all three                             134.4 MHz and derivative
                                                                          routed, 0 violations; 150
                                                                          MHz stopped, GRT-0703
rel10     7398378   150 MHz route stage again; 134.4 MHz rounds session   150 MHz: +0.186 ns setup
                    replayed on its third round's database                (flow), lead 0.620 ns;
                                                                          134.4 MHz: same figures as
                                                                          its third round
rel10     7398378   derivative flight, ECO hold margin 0.005 ns           ECO +0.019 ns hold fast;
                                                                          sign-off --record FAIL,
                                                                          -0.0085 ns on 19 inputs
rel10     0a06bd7   the three flights, ECO hold margin 0.035 ns           derivative: 35 added, 1
                                                                          resized; 134.4 MHz: 79, 4,
                                                                          3 moved
rel10-*   0a06bd7   signoff run --record, then --release, on the          134.4 MHz base --record PASS
                    databases above (runs/antenna.rst)                    (29), --release PASS (30);
                                                                          derivative base
                                                                          --record PASS (29),
                                                                          --release PASS (30);
                                                                          derivative flight --record
                                                                          FAIL (slack, -0.005 ns hold
                                                                          fast on 13 inputs)
ant-10    0a06bd7   make check-antenna-gds on the final GDS               134.4 MHz base and flight,
                                                                          150 MHz base, derivative
                                                                          base and flight: 0 items,
                                                                          PASS
own-10    0a06bd7   own checks on rel10's databases                       pass on 134.4 MHz base and
                                                                          flight, derivative base and
                                                                          flight;
                                                                          150 MHz base: clock-report
                                                                          FAIL (macro lead 0.620 ns)
========  ========  ====================================================  ==============================

Record: runs/antenna.rst.

ci-19: .ci/run in a clean clone of 0a06bd7 with an empty HOME, nice 19, beside rel10's sign-off
runs: passed in 53 min 3 s (check-antenna-gds-break PASS: 12 items on the plate).

Release 1.3, rel11
------------------

========  ========  ====================================================  ==============================
Run       Commit    What                                                  Result
========  ========  ====================================================  ==============================
eco-ref   161229f   rel10's derivative flight timed by hand: constraints  reference register and sample
                    before and after the extraction, three corners and    input hold as sign-off's only
                    each corner alone                                     with the extraction first and
                                                                          one corner (-0.005 ns fast)
eco-chk   fc88e56   new ECO timing check on rel10's derivative flight     FAIL, hold -0.005 ns at fast
                                                                          in func and shift
rel11     2ddd670   150 MHz base from the route stage, four rounds        +0.334 ns setup (flow), lead
                                                                          0.419 to 0.546 ns, skew
                                                                          0.446 ns, 0 violations
rel11     fc88e56   the three flights again                               ECO check passes on all
                                                                          three: +0.035 ns hold fast;
                                                                          79/4/3, 67/0/0 and 55/1/0
                                                                          added/resized/moved
rel11-*   fc88e56   signoff run --record, then --release (own runs)       150 MHz base PASS (29) / PASS
          to                                                              (30); 134.4 MHz flight PASS
          a84a09a                                                         (30) / PASS (31); 150 MHz
                                                                          flight PASS (30) / PASS (31);
                                                                          derivative flight FAIL (29,
                                                                          stale pending row) / PASS
                                                                          (31)
ant-11    fc88e56   make check-antenna-gds on the new GDS                 150 MHz base and flight,
                                                                          134.4 MHz and derivative
                                                                          flights: 0 items, PASS
own-11    fc88e56   own checks (150 MHz base, three flights),             pass; views 60 checks a
                    check-clock-wires, views and check-views (six         revision; abstract 10 of 10
                    revisions), check-abstract
========  ========  ====================================================  ==============================

tables-11: scripts/revision_tables.py on the six ``--release`` runs, with ``make core-slew`` on their
extractions (08c684a): doc/revision_tables.rst; worst core-net transitions 1.010, 0.998 and
1.101 of 1.2 ns (bases), 0.776, 0.765 and 0.766 of 0.8 ns (flights).

ci-20: .ci/run in a clean clone of a55ce19 with an empty HOME, nice 19, beside the 150 MHz
flight's sign-off: passed in about 25 minutes.
