Release 1.3: the two-engine derivative and the 1.2 findings
===========================================================

Release 1.3 adds the two-engine derivative (``aisd_2e``) and fixes findings H1 and H2 on both
grades, which are therefore built and signed off again. The runs below led to the release run
``rel7``, recorded at the end. Every flow run used 5 threads a design (CPUs 0-4, 5-9 and 10-14),
the count that ``make signoff`` pins.

Derivative arrangement (fp2e-a, fp2e-b)
---------------------------------------

Two macro arrangements of the derivative were taken from one synthesized netlist to global
routing side by side, with the flow of commit 4485047 and only ``north_row`` and ``south_row``
changed (specification, section Two-engine derivative). Both fit the same outline (1,757.76 x
1,171.80 um, 52.13% at the floorplan) with a slice of 1,490.24 um and a west column of 98.88 um.

==========================================  ==========================  ==========================
Figure                                      ``fp2e-a`` (plan's rows)    ``fp2e-b``
==========================================  ==========================  ==========================
north row, south row                        frame, demod A;             sample, demod A;
                                            sample, demod B, ext.       frame, demod B, ext.
HPWL after global placement                 1,239,869 um                1,235,665 um
setup after global placement (ideal clock)  +0.937 ns                   +0.737 ns
setup after the tree's repair               +0.290 ns                   +0.362 ns
hold cells after the tree's repair          155                         96
global route wire length                    2,272,312 um                2,248,624 um
global route usage, overflow                21.87%, 0                   21.58%, 0
setup at global route                       +0.022 ns                   +0.152 ns
==========================================  ==========================  ==========================

The worst path of both at global route is engine 1's frame recursion (``branch_arel`` to
``stage_zero``). B was kept for its shorter wires and its 0.13 ns more setup once the clock tree
was in. Its layout picture after placement shows the engines' logic spread over both bands and
into the east column, with no crowding at the channels between macros.

While the two ran, ``make picture`` was run on ``fp2e-b``'s folder with the derivative's
settings, which still held A's rows. The picture target rebuilt that folder's floorplan and
placement with A's rows, while B's own flow went on from its own placement, already read. The
figures above were read from B's logs before that rebuild. The B flow was later repeated from
synthesis with the settings of commit f5265d8 and the scan fix below (``dev2e-2``): the same
placement figures, the same setup at global route, and 36 um less wire (2,248,588 um), without the
two buffers that the fix removes.

First routed derivative (dev2e-1)
---------------------------------

``fp2e-b`` was routed and finished, and the flight ECO run on it. The base closed at +0.401 ns of
setup (sign-off), and the flight changed 1 cell and moved 1. Its sign-off run (``dev2e-1-base``,
without ``--record``) passed 29 of its 30 checks and failed only ``record``, because
runs/signoff.csv had no row for the derivative yet. It measured 42.681 mW, setup +0.401 ns and
hold +0.048 ns.

``make check-unloaded`` failed on this base and on its flight::

   FAIL unloaded_cells 2 of 32285 cells drive no pin in build/aisd_2e/6_final.odb: u_packer/place8170 (sg13g2_buf_1), u_packer/place8185 (sg13g2_buf_1)

and ``make check-views`` on its views failed SPEF coverage on the same two cells at every corner
(57 of 60 checks passed). Both buffers sat on ``msg_tdata`` output registers' nets. Until the
chains are stitched, every scan flop shifts its own output, so timing-driven placement saw the
flop's own scan input as a load of that net and buffered it; stitching then moved the scan input
to the chain and left the buffer driving nothing. The three-engine grades had no such buffer at
placement (``make check-unloaded`` passed on their ``4_gpl.odb``), but nothing stopped it. Scan
stitching now removes every buffer and inverter left driving nothing (commit c2daf92); on the
derivative's placement it removed 2::

   scan: 2 buffers and inverters left driving nothing removed

Power against the derivation
----------------------------

The specification set the derivative's goal at 47.0 mW from release 1.1's breakdown, taking both
engines at the busiest engine's 19.63 mW. ``dev2e-1-base`` measured 42.681 mW. By unit
(``scripts/power_breakdown.py`` on its per-instance table):

=====================  =============  ==========
Part                   Derivation     dev2e-1
=====================  =============  ==========
engine 0               19.63 mW       19.663 mW
engine 1               19.63 mW       16.036 mW
shared units           1.92 mW        1.830 mW
clock tree             5.02 mW        5.151 mW
total                  46.20 mW       42.681 mW
=====================  =============  ==========

Engine 0 and the clock tree came within 0.13 mW of the derivation. Engine 1 drew 3.6 mW less:
the workload does not keep the second engine busy for the whole run, so the derivation's
assumption was pessimistic by that much.

H1: packer cells that drove nothing
-----------------------------------

Synthesis kept the packer's ``go_`` and ``stop_`` nets through mapping, so the cells that
computed them stayed even where synthesis had folded their function into other logic. The keep is
now removed after ABC, and the sweep that follows removes 113 packer cells: the 43 that drove
nothing (32 ``stop_skid_data`` buffers, 3 ``go_done`` and 3 ``stop_done`` gates, and 5 others)
and the 70 that fed only them. The synthesized netlists of both grades equal ``rel5``'s cell type
by cell type in every module but the packer (Python comparison of the ``1_synth.v`` files, cell
counts by type and module):

=========  =================  =================  =========================================
Grade      Packer, rel5       Packer, 1.3        Change
=========  =================  =================  =========================================
134.4 MHz  994 cells          881 cells          -41 buf_1, -32 nand2_1, -32 o21ai_1,
                                                 -3 nor3_1, -3 nor2_1, -2 inv_1
150 MHz    994 cells          881 cells          the same
=========  =================  =================  =========================================

The 134.4 MHz packer of ``rel5`` and the new one were proved equivalent with Yosys (cells from
the slow Liberty, the clock gate as a latch and an AND gate, internal names hidden, registers
matched by name)::

   read_liberty -ignore_miss_func sg13g2_stdcell_slow_1p08V_125C.lib
   read_verilog icg.v old.v new.v
   hierarchy -check; proc; flatten; opt_clean; rename -hide w:_*; async2sync
   equiv_make packer_old packer_new equiv; hierarchy -top equiv
   equiv_simple -seq 5; equiv_induct -seq 5; equiv_status -assert

   Found 797 $equiv cells in equiv:
     Of those cells 797 are proven and 0 are unproven.

With one ``nand2_1`` of the new packer turned into a ``nor2_1`` the same script found 55 unproven
cells and failed. ``make check-unloaded`` fails on ``rel5``'s final database (``FAIL unloaded_cells
40 of 47716 cells drive no pin``), the 40 packer cells that ``make check-views`` had found.

The check reads the final database. On the synthesized netlists it also counts 18 read-data
flip-flops of each sample macro (bits 3:0, 13:10 and 31:22, which the engine never reads, since
the decoder uses bits 9:4 and 19:14 of I and Q and the two hard-decision bits): 54 in the
grades and 36 in the derivative. The macro wrapper's hierarchy hides them from synthesis, and scan
stitching joins them into the chains, where they drive the next flop's scan input. They are listed
among the open items.

H2: the pin edge bands
----------------------

Hold repair now removes the bands' blockages before it moves the delay cells at the macro inputs
beside their pins. The repair stage's report and a count on each final database
(cells wholly inside a band):

====================  ====================  ===============================  ==========================
Build                 Moved beside pins     Cells in the bands after repair  Cells in the bands, final
====================  ====================  ===============================  ==========================
rel5, 134.4 MHz       37                    none                             none (0 of 138,511 um2)
dev13-1, 134.4 MHz    22                    23                               277, 3,522 um2
dev13-1, 150 MHz      29                    29                               179, 2,250 um2
dev2e-2               19                    19                               145, 1,833 um2
====================  ====================  ===============================  ==========================

Of the 277 cells in the 134.4 MHz bands at the end, 28 are delay cells, 30 antenna diodes and 219
buffers and other cells of the later repairs. The bands hold under 3% of their area, so the room
for the flight's delay cells stays.

Release run (rel7)
------------------

``rel7`` ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit f5265d8 with an
empty build folder. The three flows and flights took 1 h 41 min, side by side at 5 threads. The
derivative's netlists and routed DEFs equal those of ``dev2e-2``, and the 134.4 MHz grade's equal
``dev13-1``'s (``cmp``). As each ``--record`` run ended, its configuration ran ``signoff run
--release`` into a folder of its own.

=====================  ============  =============  =============  ============  ==========
Configuration          ``--record``  ``--release``  setup (slow)   hold (fast)   power
=====================  ============  =============  =============  ============  ==========
aisd                   PASS (29)     PASS (30)      +0.433 ns      +0.042 ns     58.20 mW
aisd_flight            killed        not run        n/a            n/a           n/a
aisd_150               PASS (29)     PASS (30)      +0.346 ns      +0.022 ns     64.72 mW
aisd_150_flight        killed        not run        n/a            n/a           n/a
aisd_2e                PASS (29)     PASS (30)      +0.431 ns      +0.051 ns     42.68 mW
aisd_2e_flight         PASS (30)     PASS (31)      +0.431 ns      +0.031 ns     42.68 mW
=====================  ============  =============  =============  ============  ==========

Six sign-off runs side by side ran the machine out of memory (48 GB). The kernel killed one
Python process of each grade flight's run about 17 minutes in::

   Out of memory: Killed process 32350 (python3) total-vm:9473128kB, anon-rss:4847092kB

Their logs stop after ``lvs`` without a verdict, and ``make signoff`` failed on them. Everything
else in the target passed: the own checks of all six revisions (floorplan, clock report, hold
share, scan shift, four-state reset and unloaded cells; frozen parts and clock wires on the
flights), ``make views check-views`` on all six revisions, and ``make check-abstract`` (10 items
match). The two flight runs were started again on the same databases, alone, and had not ended
when this record was written. ``make signoff`` now runs the three bases first and the three
flights after them. The flights' own ECO checks on the flow's extraction: 134.4 MHz 9 cells added,
setup +0.368 ns, hold +0.022 ns (fast); 150 MHz 7 added, +0.210 ns, +0.011 ns.

Not done in this release: the revision tables (``scripts/revision_tables.py``) and the core-net
transitions of the grades' flights, which need their sign-off runs; ``make timing-classes`` at
6.667 ns on the 150 MHz base, the class table that H1 asks as evidence for ``msg_tready``.

Release run on the presetn mend (rel8, rel9)
--------------------------------------------

The APB interface's mend (commit fe6eae0, runs/presetn.rst) changes the netlists of every
configuration, so all six were laid out and signed off again.

``rel8`` started ``make signoff`` in a fresh clone of commit 8c3b10a with an empty build folder.
The 150 MHz base's route stage ended twice at the same point, with signal 11 in ``global_route
-end_incremental`` of the first repair round (2,164 nets to route again), after the first detailed
route and its antenna repair in the same OpenROAD session. The same round, replayed from the
database saved at its start (``6_4_repair.odb``) in a new session at the same thread count, passed
``-end_incremental`` with the same 2,164 nets. Commit 970fe07 therefore runs the repair rounds in
a session of their own. ``rel8`` was started again at that commit from its global routes and was
cut off when the machine was shut down; its logs were lost with the machine.

``rel9`` ran in a fresh clone of commit 970fe07 with an empty build folder, one design per group of
five CPUs: ``make gds``, then ``signoff run --record`` on the base beside ``make flight``, then
``--release`` on the base and ``--record`` and ``--release`` on the flight, then the own checks,
``make check-clock-wires``, ``make views check-views`` and ``make core-slew``. (A first sign-off
run given ``--record`` and ``--release`` together was refused by signoff: "CI and releases compare
figures with the record; write it in a run of your own".) The three route stages passed the
first repair round's incremental global route in the new session, the 150 MHz base included.

The derivative's base then failed sign-off on one net::

   FAIL  lvs          11 of 12 items passed, 839 s
           fail opens: 1 opens: clk_band_0 is in 3 pieces, the smallest with u_engine_0/u_icg_ctrl/u_cell/CLK (911.76, 300.51)
   FAIL  parasitics   0 of 3 items passed, 889 s
           fail slow_1p08V_125C: 1 of 32827 loaded nets have no or partial parasitics (unrouted or open?): clk_band_0

and its flight's ECO route stopped on the same net (``ERROR: clock net clk_band_0 is open``), since
the ECO checks the extraction for open nets after routing. ``clk_band_0`` is the clock trunk of
engine 0's band, from ``clkbuf_spine_0`` to the three clock gates and the free branch at the
band's tap. Read on the database and extraction saved at the start of the last repair round, the
trunk was already open at two of the gates in the derivative, and at the 150 MHz base's second
round both trunks, ``clk_band_0`` and ``clk_band_1``, were open at all four loads at their taps.
The route stage checks only that each net has wires. Why the rounds in the new session cut the
trunks was not found: the router reported no violation and no message on them.

Commit 0517029 adds the stage ``6_5_open`` after routing: it extracts the routed database, and
for each net that the extraction leaves partly unannotated it removes the net's wires, routes
globally again, and routes with every other clock net held on FIXED copies of its wires, as the
flight ECO does; it repairs antennas and fails if a net is still open after three rounds. The
finish reads its database. The same ``rel9`` folders went on at that commit: the stages up to
the route stage kept their databases (same hashes), and only ``6_5_open``, the finish and
everything after them ran again.

``6_5_open`` found one open net in the derivative's base (``clk_band_0``) and one in the 150 MHz
base (``clk_band_1``), and none in the 134.4 MHz base; each was routed again in one round, with no
router violation, and the extraction then found no open net. The stage took 1 minute on the
134.4 MHz base (one extraction), 7 on the derivative and 13 on the 150 MHz base.

Sign-off of the six configurations, each ``--record`` run and then its ``--release`` run in a
folder of its own (setup and hold are the worst of their kinds in ``func``; the flight change is
the flight's sign-off count of cells added, resized and moved against the base; the core net is
the worst core-net transition of ``make core-slew`` against its limit, at any mode and corner):

===============  ============  =============  ============  ===========  ========  =====================  =============
Configuration    ``--record``  ``--release``  setup (slow)  hold (fast)  power     added, resized, moved  core net (ns)
===============  ============  =============  ============  ===========  ========  =====================  =============
aisd             PASS (28)     PASS (30)      +0.486 ns     +0.005 ns    58.20 mW  n/a                    1.120 of 1.2
aisd_flight      PASS (30)     PASS (31)      +0.486 ns     +0.006 ns    58.20 mW  7, 0, 0                0.752 of 0.8
aisd_150         PASS (29)     PASS (30)      +0.356 ns     +0.036 ns    64.71 mW  n/a                    1.099 of 1.2
aisd_150_flight  PASS (30)     PASS (31)      +0.356 ns     +0.016 ns    64.71 mW  10, 0, 0               0.762 of 0.8
aisd_2e          PASS (28)     PASS (30)      +0.546 ns     +0.020 ns    42.69 mW  n/a                    1.007 of 1.2
aisd_2e_flight   PASS (30)     PASS (31)      +0.546 ns     +0.005 ns    42.69 mW  4, 1, 1                0.782 of 0.8
===============  ============  =============  ============  ===========  ========  =====================  =============

Every ``--record`` run gave SIGNOFF PASS. The counts are of checks passed; the others had nothing
to judge (N/A: ``lock`` in the two ``--record`` runs made before the locked files were linked
beside the clone, ``frozen`` on the bases, ``rebuilt``, ``levels``, ``faults``, and ``record`` in
the ``--record`` runs). Every ``--release`` run gave SIGNOFF PASS. The flights' change counts are
sign-off's; the ECO's own count includes one more cell in each grade (8 and 11 added).

Own checks at commit 4620685 on the same databases (``make own-checks`` and ``make
own-checks-flight``), all passed on all six revisions: floorplan (51.92% and 52.15% at the
floorplan), clock report (134.4 MHz base: insertion 2.241 ns, skew 0.390 ns, macro lead 0.424 to
0.566 ns; 150 MHz base: 2.154 ns, 0.448 ns, 0.403 to 0.531 ns; derivative base: 1.960 ns, 0.445
ns, 0.461 to 0.562 ns), hold share (0.74%, 1.06% and 0.85% of the cell area), scan shift through
the nine chains, the four-state run from reset, unloaded cells, ``check-presetn`` (9 endpoints on
each final netlist) and, on the flights, the frozen parts. ``make check-clock-wires`` found every
flight's clock nets on the base's wires (1,183, 1,156 and 758 nets, 0 differing). The run's own
copy of ``check-presetn`` (commit 0517029) had failed on the three bases and the flights: scan
stitching makes the reset synchronizer's output the scan input (``SCD``) of its chain neighbour,
``u_regs/pwrite_q_reg`` in the derivative and ``interface_run_reg`` itself in the 134.4 MHz base,
and OpenSTA keeps the setup check at ``SCD`` while ``scan_en`` is held at 0. Commit 4620685 lists
such endpoints as scan inputs; the check still fails the broken copy (``check-presetn-break``) on
the final netlists of the 134.4 MHz and derivative bases, where it was run.

``make views check-views REVISION="base flight"`` passed every check on all six revisions (60
items a revision), and ``make check-abstract`` matched the 150 MHz grade's LEF abstract with the
134.4 MHz grade's (10 items).

The flights' ECO checks on the flow's extraction: 134.4 MHz 8 cells added, setup +0.486 ns, hold
+0.006 ns (fast); 150 MHz 11 added, +0.356 ns, +0.016 ns; derivative 4 added, 1 resized, 1
moved, +0.546 ns, +0.014 ns.
Layout pictures of the three bases: runs/routed.png, runs/routed-150.png, runs/routed-2e.png.
