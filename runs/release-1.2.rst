rel2: release 1.2, both grades
==============================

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

Own checks
----------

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

Sign-off
--------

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
