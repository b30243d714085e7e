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

=====================  ============  ============  =============  ============  ==========
Configuration          ``--record``  ``--release``  setup (slow)  hold (fast)   power
=====================  ============  ============  =============  ============  ==========
aisd                   PASS (29)     PASS (30)     +0.433 ns      +0.042 ns     58.20 mW
aisd_flight            killed        not run       n/a            n/a           n/a
aisd_150               PASS (29)     PASS (30)     +0.346 ns      +0.022 ns     64.72 mW
aisd_150_flight        killed        not run       n/a            n/a           n/a
aisd_2e                PASS (29)     PASS (30)     +0.431 ns      +0.051 ns     42.68 mW
aisd_2e_flight         PASS (30)     PASS (31)     +0.431 ns      +0.031 ns     42.68 mW
=====================  ============  ============  =============  ============  ==========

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
