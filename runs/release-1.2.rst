rel5: release 1.2 from an empty build folder
============================================

``rel5`` is the release run of 1.2. It ran in a fresh clone of commit f4f75a5 with an empty build
folder, as one command (8 threads for each grade's flow, on CPUs 0-7 and 7-14, and 4 for each
sign-off run)::

   make signoff SIGNOFF_FLAGS=--record

It synthesized, placed, routed and closed both grades and their flights, ran the four sign-off
runs with ``--record``, the own checks of every revision, the base views and ``make
check-abstract``, and ended without an error in 2 h 12 min (the grades 1 h 14 min, the sign-off
runs 41 min, the rest 18 min). As each ``--record`` run ended, its configuration ran
``signoff run --release`` on the same databases, beside the locked files, into a folder of its own
(17 to 24 minutes each)::

   signoff run signoff/CONFIG.toml --release -j 4 --out build/signoff-release/CONFIG

``make core-slew`` then timed the worst core nets on each ``--record`` run's extraction, and
``make views check-views REVISION="base flight"`` built and checked the views of all four
revisions (section Views of rel5 below). runs/rel5-excerpt.txt holds the verdict lines of these
logs.

======================  ==================  ==================  ==================  ==================
Result                  134.4 MHz base      134.4 MHz flight    150 MHz base        150 MHz flight
======================  ==================  ==================  ==================  ==================
``--record``            PASS (29)           PASS (30)           PASS (29)           PASS (30)
``--release``           PASS (30)           PASS (31)           PASS (30)           PASS (31)
own checks              all pass            all pass            all pass            all pass
sign-off run name       ``rel5-base134``    ``rel5-flight134``  ``rel5-base150``    ``rel5-flight150``
======================  ==================  ==================  ==================  ==================

``rel5`` repeated ``rel4`` (below) exactly. The gate netlists (``6_final.v``) and routed DEFs of
all four revisions equal ``rel4``'s byte for byte (``cmp``), and so do the 150 MHz databases. The
134.4 MHz databases differ in their bytes from the global-route stage on, though the instances,
their places, the route guides and the wires read back from them by odb are the same, line for
line, and the DEF written from them is the same. The GDS files differ only in the time stamps of
their records: KLayout's ``strmcmp`` found each of the four equal to ``rel4``'s object for object
(exit status 0), and it does report a difference, between a base and its flight (exit status 1).
The sign-off reports (``report.json``) of all eight runs equal ``rel4``'s in every figure and item;
only file paths, run times and the input hashes of the GDS files and the 134.4 MHz databases
differ. The flow's route rounds, the own checks' output and the tables of ``make core-slew`` are
those of ``rel4`` to the last digit printed, so every figure of the ``rel4`` section below is also
``rel5``'s, and the revision tables name ``rel5``.

Views of rel5
-------------

After the release runs, the views of all four revisions were built and checked in the same
folder (4 threads each grade; the bases' views were already built by ``make signoff``)::

   make views check-views REVISION="base flight" CONFIG=aisd VIEWS_CPUS=0-6 VIEWS_THREADS=4
   make views check-views REVISION="base flight" CONFIG=aisd_150 VIEWS_CPUS=7-13 VIEWS_THREADS=4

Each revision passed 57 of its 60 checks and **failed SPEF coverage at each corner**, so ``make
check-views`` failed on all four (``base view checks failed: spef``, ``flight view checks failed:
spef``)::

   FAIL slow_coverage            40 drivers unannotated {u_packer\/_0879_/Y} {u_packer\/_0880_/Y} {u_packer\/_0886_/Y} ...

The 40 drivers are the packer's gates whose outputs reach nothing (the ``go_`` and ``stop_`` next
states, which synthesis kept as cells after their loads were removed; the README's open items).
Their nets have no wire, so the SPEF has nothing to annotate; the check allows that only for the 33
inputs that nothing reads. The nets are those that release 1.2's packer change keeps; release 1.1's
views passed this check (views-base-3, views-flight-3). The check stays as it is and the miss is
listed open; removing the gates changes the netlist and needs a new run of both grades.

Every other check passed on all four revisions: the GDS equals the flow's, the LEF matches the
database, both netlists link with every pin connection equal to the database's, every SPEF has
the right unit and design and reads without a warning, the Liberty models match the full netlist
within 0.5 ps at each corner (190 port and clock pairs), and the hand-off constraints reproduce
all 346 port and design slacks of each mode within 1 ps. The LEF files of the four revisions
are equal byte for byte (``cmp``).


rel4: the run before, from detailed routing on
==============================================

``rel4`` ran ``make signoff SIGNOFF_FLAGS=--record`` at commit
7687e01 (8 threads for each grade's flow, 4 for each sign-off run) in a build folder that held
``rel3``'s stage databases up to global routing; the content hashes of those stages were
unchanged, so the run began at detailed routing. The only change from ``rel3``'s flow is the route
repair's setup margin (0.33 ns for 0.1 ns). Each configuration then ran ``signoff run --release``
on the same databases, beside the locked files, into a folder of its own::

   signoff run signoff/CONFIG.toml --release -j 4 --out build/signoff-release/CONFIG

The 134.4 MHz base came out of detailed routing bit for bit as in ``rel3`` (``cmp`` of
``6_4_route.odb``): its one setup miss on the first extraction (-0.441 ns) was a slew, which the
transition repair removed, and the setup repair then found no path under either margin. The
150 MHz base's repair lifted the flow's setup from +0.160 to +0.325 ns in the first round, where
``rel3`` had reached +0.173 ns. Setup in each round is the flow's reading on the extraction before
that round's repair.

Route rounds (flow extraction, slow corner)::

   134.4 MHz  round 1: setup -0.441 ns, skew 0.589 ns, lead 0.485-0.575 ns; trim 14 stages,
                       lead 15 stages, 1 detour buffered
              round 2: setup +0.483 ns, skew 0.416 ns, lead 0.469-0.566 ns; lead 2 stages, 1 detour
              round 3: setup +0.482 ns, skew 0.414 ns, lead 0.453-0.569 ns; 0 slew, 0 capacitance
                       violations; open nets 0, router violations 0
   150 MHz    round 1: setup +0.160 ns, skew 0.667 ns, lead 0.499-0.595 ns; trim 32 stages,
                       lead 30 stages, 6 detours buffered
              round 2: setup +0.325 ns, skew 0.429 ns, lead 0.525-0.635 ns; lead 10 stages
              round 3: setup +0.294 ns, skew 0.428 ns, lead 0.445-0.559 ns; 0 slew, 0 capacitance
                       violations; open nets 0, router violations 0

Sign-off
--------

The sign-off runs are named ``rel4-base134``, ``rel4-flight134``, ``rel4-base150`` and
``rel4-flight150`` in the revision tables; ``runs/signoff.csv`` holds their recorded figures.

==========================  ===============  ===============  ===============  ===============
Figure                      134.4 MHz base   134.4 MHz        150 MHz base     150 MHz flight
                                             flight
==========================  ===============  ===============  ===============  ===============
``--record``                PASS (29)        PASS (30)        PASS (29)        PASS (30)
``--release``               PASS (30)        PASS (31)        PASS (30)        PASS (31)
setup, slow / fast          +0.482 /         +0.489 /         +0.294 /         +0.294 /
                            +2.461 ns        +2.461 ns        +1.804 ns        +1.805 ns
hold, slow / fast           +0.144 /         +0.124 /         +0.119 /         +0.118 /
                            +0.046 ns        +0.026 ns        +0.018 ns        +0.006 ns
worst core net              0.931 of 1.2 ns  0.743 of 0.8 ns  1.014 of 1.2 ns  0.722 of 0.8 ns
power                       58.16 mW         58.15 mW         64.84 mW         64.84 mW
placed cells                47,811           47,813           47,699           47,710
added / resized / moved     n/a              2 / 2 / 2        n/a              11 / 0 / 0
IR drop                     0.075%           0.075%           0.112%           0.112%
==========================  ===============  ===============  ===============  ===============

The worst setup path of the 150 MHz base is the soft output of engine 1 (``a_din[1]`` to
``sum_zero_1[11]``, +0.294 ns); ``msg_tready``, the worst in ``rel3`` at +0.173 ns, reads
+0.373 ns. The 134.4 MHz base's worst is a bank clock gate's enable in engine 0's sequencer
(+0.482 ns). The worst core nets were timed by ``make core-slew`` on each run's extraction.

Own checks
----------

All passed, on both revisions of both grades, in the same ``make signoff``:

==================  =====================  =====================  =====================  =====================
Check               134.4 MHz base         134.4 MHz flight       150 MHz base           150 MHz flight
==================  =====================  =====================  =====================  =====================
check-floorplan     pass, 51.93%           same floorplan         pass, 51.93%           same floorplan
clock-report        pass                   pass                   pass                   pass
insertion, skew     2.109, 0.414 ns        2.109, 0.414 ns        2.181, 0.428 ns        2.182, 0.429 ns
macro lead          0.453 to 0.569 ns      same                   0.445 to 0.559 ns      0.444 to 0.559 ns
hold-share          0.64% (283 cells)      0.64% (283 cells)      0.90% (402 cells)      0.90% (404 cells)
scan-shift          PASS, 9 chains         PASS                   PASS                   PASS
xreset              PASS                   (same RTL)             PASS                   (same RTL)
check-frozen        n/a                    pass                   n/a                    pass
check-clock-wires   n/a                    0 of 1,139 differ      n/a                    0 of 1,157 differ
==================  =====================  =====================  =====================  =====================

``make check-abstract`` compared the two grades' base LEF abstracts (built by ``make views`` in
the same run) and passed all 10 items.

Classes at 6.667 ns
-------------------

``make timing-classes`` on the 150 MHz base of ``rel4`` with its sign-off extraction (compare the
1.1 base's table in runs/grade-150.rst, where four endpoints failed)::

   class                  endpoints   failing   tns (ns)     worst  worst path
   recursion                    459         0      0.000     0.649  g_engine_2.u_engine_2/u_demod/metric[71]_reg/Q -> g_engine_2.u_engine_2/u_demod/metric[41]_reg/D
   soft output                 1027         0      0.000     0.294  u_engine_1/u_demod/a_din[1]_reg/Q -> u_engine_1/u_demod/sum_zero_1[11]_reg/D
   SRAM reads                   576         0      0.000     0.351  u_engine_0/u_sram_demod_b/u_macro/A_DOUT[47] -> u_engine_0/u_sram_demod_b/dout[47]_reg/D
   SRAM writes                  975         0      0.000     0.960  g_engine_2.u_engine_2/u_demod/cost_step_reg/Q -> g_engine_2.u_engine_2/u_sram_frame/u_macro/A_MEN
   clock gate enables            70         0      0.000     0.439  u_engine_1/u_demod/branch_valid_reg/Q -> u_engine_1/u_seq/clock_gate_2/GATE
   smp_* in                      31         0      0.000     1.871  smp_data[23] -> u_loader/capture_data[23]_reg/D
   smp_ready out                  1         0      0.000     1.631  u_loader/smp_ready_reg/Q -> smp_ready
   msg_tready in                 78         0      0.000     0.373  msg_tready -> u_packer/msg_tdata[26]_reg/D
   message outputs               34         0      0.000     1.857  u_packer/msg_tdata[30]_reg/Q -> msg_tdata[30]
   APB                           49         0      0.000     4.960  presetn -> u_prst_sync/sync_meta_reg/RESET_B
   test and reset ports          21         0      0.000     0.365  rst_n -> u_rst_sync/sync_out_reg/RESET_B
   rest                       10483         0      0.000     0.506  u_engine_0/u_demod/metric[67]_reg/Q -> u_engine_0/u_demod/b_din[18]_reg/D
   unannotated drivers: 106

Power
-----

134.4 MHz base against 150 MHz base (``scripts/power_breakdown.py --before
<rel4-base134>/power/instances.tsv --after <rel4-base150>/power/instances.tsv``): +11.5%, close to
the clock ratio (11.6%). Against ``rel3``'s 150 MHz base, the setup repair of ``rel4`` added
2 hold cells and one buffer and 0.009 mW.

.. table:: Power by part, before and after

   ============================  ================  ===============  ===========  ==========  ===========
   Part                          Instances before  Instances after  Before (mW)  After (mW)  Change (mW)
   ============================  ================  ===============  ===========  ==========  ===========
   Scan flip-flops                           5560             5560       19.714      21.956       +2.242
   Plain flip-flops and latches                 0                0        0.000       0.000        0.000
   SRAM macros                                 15               15       23.499      26.085       +2.587
   Clock tree buf_16                           53               54        1.774       2.057       +0.283
   Clock tree buf_8                            76               80        1.081       1.261       +0.180
   Clock tree buf_4                           100              107        0.874       1.132       +0.259
   Clock tree buf_2                           838              844        3.577       3.868       +0.291
   Clock gates, unit                            9                9        0.033       0.037       +0.004
   Clock gates, synthesis                      61               61        0.107       0.119       +0.012
   Tie cells                                  873              877        0.000       0.000        0.000
   Hold and delay cells                       284              402        0.075       0.146       +0.071
   Other buffers and inverters               9738             9475        2.807       3.051       +0.244
   Other logic                              30109            30109        4.616       5.129       +0.513
   Fill and antenna                        105894           105466        0.000       0.000        0.000
   Total                                   153610           153059       58.155      64.842       +6.687
   ============================  ================  ===============  ===========  ==========  ===========


rel3: the run before, at 0.1 ns of setup margin
-----------------------------------------------

``rel3`` started from an empty build folder at commit f1a3d12 (``make signoff
SIGNOFF_FLAGS=--record``, 8 threads for each grade's flow) and was continued in the same build
folder at a5c7709, 198aba0 and 129b325, each time from the first stage whose inputs' content had
changed: detailed routing stopped on EST-0104 once (a5c7709 rebuilt from the clock tree on, since
the trimming script changed), then both flights stopped in their slew step on a dont_touch
register (198aba0 sizes cells on clock nets back instead). At 198aba0 both flights then failed
``check-clock-wires``: ten clock nets of each base had no wires at all. They were nets of clock
stages added by the first route round before ``global_route -start_incremental``, which the
incremental global route never saw, so the detailed router left them open without a violation.
At 129b325 the incremental route starts before the stages are added (a trial on the routed base
gave the new clock net its nine guides), every net with more than one pin must have wires at the
end of detailed routing (seen to fail on the open base: ``10 nets without wires after routing``),
and the macros' lead is measured and set again in every round but the last; the clock report of
the 150 MHz base at 198aba0 had failed on a lead of 0.524 to 0.630 ns.

Route rounds at 129b325 (flow extraction, slow corner)::

   134.4 MHz  round 1: skew 0.589 ns, lead 0.485-0.575 ns; trim 14 stages, lead 15 stages, 1 detour
              round 2: skew 0.416 ns, lead 0.469-0.566 ns; lead 2 stages, 1 detour
              round 3: skew 0.414 ns, lead 0.453-0.569 ns; 0 slew, 0 capacitance; open nets 0
   150 MHz    round 1: skew 0.667 ns, lead 0.499-0.595 ns; trim 32 stages, lead 30 stages, 6 detours
              round 2: skew 0.430 ns, lead 0.521-0.630 ns; lead 10 stages, 1 detour
              round 3: skew 0.433 ns, lead 0.444-0.554 ns; 0 slew, 0 capacitance; open nets 0

The four sign-off runs with ``--record`` passed: ``aisd`` 29 checks, ``aisd_150`` 29,
``aisd_150_flight`` 30 and ``aisd_flight`` 30; then ``--release`` passed on all four (30, 31, 30
and 31 checks, record compared). The 134.4 MHz runs first failed
``electrical`` on the pending list alone: with the SRAM output ``A_DOUT[18]`` now inside 64 fF,
nothing failed under its row (``remove the row``). The rows were removed (dc774eb) and those two
runs were started again by hand, as the Makefile starts them. Every own check passed on all four
revisions (the floorplan, the clock report, hold share, scan shift, four-state reset, frozen, clock
wires, and ``make check-abstract`` with 10 of 10 items).

The 150 MHz base signed off at +0.173 ns of setup, under the 0.27 ns that the specification keeps
for the flight's slew buffers. The path is ``msg_tready`` to ``u_packer/msg_tdata[26]``: the port
budget is referenced to the register nearest the mean clock arrival, and the trims moved that mean
later (1.954 ns against 1.870 ns at 134.4 MHz), while the packer's registers sit at 1.78 ns. Nine
endpoints were under 0.33 ns, none at 134.4 MHz. The route repair aimed at 0.1 ns; it now aims at
0.33 ns (the flight margin plus the port paths' flow-to-sign-off gap), which ``rel4`` built.

Figures of ``rel3`` (sign-off): setup +0.482 / +0.489 ns (134.4 MHz base / flight), +0.173 /
+0.173 ns (150 MHz); hold at the fast corner +0.046 / +0.026 / +0.016 / +0.010 ns; power 58.16 and
64.83 mW (bases); worst core nets 0.931, 0.743, 1.048 and 0.728 ns (``make core-slew``).

rel2: the first release run of 1.2
----------------------------------

``rel2`` is the release run of 1.2. It started from the stage databases of ``rel1`` up to global
route (commit 87d1534, whose flow scripts up to that stage are those of the release), and ran
``make signoff`` at commit 38626a8 from detailed routing on, on 8 threads for each grade's flow,
beside the locked files::

   make signoff SIGNOFF_FLAGS="--record --release"

``signoff`` refuses ``--record`` together with ``--release`` (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so the four sign-off runs
stopped at once and the own checks went on. The four sign-off runs were then started by hand with
``--record`` alone, as the Makefile starts them (4 threads each). No ``--release`` run was made in
this session.

The 150 MHz base came out of detailed routing with the same DEF as in ``rel1``: its repair rounds
ended with every check slack at zero or above, so the stricter end of the rounds changed nothing.
The 134.4 MHz base took the extra round that the capacitance check asked for, and its SRAM output
still reads 64.07 fF: the repair at a 30% capacitance margin left that net as it was. It stays
open (tb/pending).

Own checks of rel2
~~~~~~~~~~~~~~~~~~

==================  ========================  ========================  ========================  ========================
Check               134.4 MHz base            134.4 MHz flight          150 MHz base              150 MHz flight
==================  ========================  ========================  ========================  ========================
check-floorplan     pass, 51.93%              same floorplan            pass, 51.93%              same floorplan
clock-report        FAIL skew 0.610 ns        FAIL skew 0.610 ns        FAIL skew 0.671 ns        FAIL skew 0.684 ns
insertion, slow     2.052 ns                  2.052 ns                  2.180 ns                  2.182 ns
macro lead, slow    0.458 to 0.568 ns         same tree                 0.501 to 0.597 ns         same tree
hold-share          0.65% (291 cells)         0.65% (291 cells)         0.74% (329 cells)         0.74% (331 cells)
scan-shift          PASS, 9 chains            PASS                      PASS                      PASS
xreset              PASS                      (same RTL)                PASS                      (same RTL)
check-frozen        n/a                       pass                      n/a                       pass
check-clock-wires   n/a                       0 of 1,083 differ         n/a                       0 of 1,077 differ
==================  ========================  ========================  ========================  ========================

``make check-abstract`` compared the two grades' base LEF abstracts, which ``make views`` built in
the same run, and passed all 10 items (outline, 172 pins, pin order on all four edges, both
supply grids, 335 obstruction rectangles). It failed with ``ABSTRACT_BREAK=msg_tready``::

   note moved msg_tready by 2.4 um along the east edge in the candidate
   FAIL pins 170 signal, 1 differ {msg_tready}
   FAIL abstract 1 of 10 items differ

The 150 MHz abstract also equals the 1.1 abstract of ``views-base-3`` item for item.

The register skew misses the requirement's 0.6 ns in both grades. Release 1.1's tree, timed with
the same scripts, held 0.475 ns (``make clock-report`` on the 1.1 base, ``t11``). The early end is
a bank branch or the ctrl branch of engine 2 (1.443 ns at 134.4 MHz) and the late end a gated
branch of engine 1 (2.052 ns); the tree was built again with the platform's Liberty, and its
balancing was not looked at again in this session.

Sign-off of rel2
~~~~~~~~~~~~~~~~

========================  ==============  ==============  ===============  ===============
Figure                    ``base12``      ``flight12``    ``base150``      ``flight150``
========================  ==============  ==============  ===============  ===============
verdict                   OPEN (28 pass,  OPEN (29 pass,  PASS (29 pass)   PASS (30 pass)
                          electrical)     electrical)
setup, slow / fast        +0.334 /        +0.334 /        +0.362 /         +0.362 /
                          +2.281 ns       +2.281 ns       +1.863 ns        +1.865 ns
hold, slow / fast         +0.163 /        +0.143 /        +0.124 /         +0.123 /
                          +0.050 ns       +0.030 ns       +0.015 ns        +0.018 ns
power                     57.99 mW        57.99 mW        64.52 mW         64.52 mW
bursts a second           60,264          60,264          67,251           67,251
placed cells              47,756          47,757          47,530           47,562
cells added / resized /   n/a             1 / 0 / 0       n/a              22 / 7 / 6
moved
IR drop                   0.076%          0.076%          0.093%           0.093%
mutants                   29 of 30,       same            29 of 30,        same
                          19 of 20                        19 of 20
========================  ==============  ==============  ===============  ===============

Both 134.4 MHz runs are open only on ``electrical``, at the SRAM output above. Every other check
of the four passed, DRC and LVS among them. ``runs/signoff.csv`` holds the four runs' figures.

Power by part, 134.4 MHz base against 150 MHz base (``scripts/power_breakdown.py --before
<base12>/power/instances.tsv --after <base150>/power/instances.tsv``). Every part rises close to
the clock ratio (11.6%); the 150 MHz tree has 12 more buffers of sizes 4 to 16 and 18 fewer
of size 2::

   Part                          Before (mW)  After (mW)  Change (mW)
   Scan flip-flops                    19.710      21.962       +2.252
   SRAM macros                        23.498      26.085       +2.587
   Clock tree buffers                  7.118       8.027       +0.908
   Clock gates                         0.140       0.156       +0.016
   Hold and delay cells                0.091       0.102       +0.012
   Other buffers and inverters         2.818       3.055       +0.236
   Other logic                         4.611       5.131       +0.520
   Total                              57.987      64.519       +6.532

Not run: ``signoff run --release`` on any configuration, ``make check-views``, the flights' views
and ``make core-slew`` (which stopped, see the README's open items).
