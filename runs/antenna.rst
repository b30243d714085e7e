Antenna diodes at the macros and the input pins (release 1.3)
==============================================================

Fault
-----

The final GDS of all six revisions of ``rel9`` (commit 92412cd) were reported to break the kit's
antenna rule on one net each. The figures below are those of the report, measured on the GDS
with the SRAM macros' layouts by a strict copy of the kit's antenna deck, in which a driver or a
diode counts only from the metal that joins it; that deck was not run here on ``rel9``.

==========================  ==================================================================  ======  =====
Revisions                   Pin (net)                                                           Layer   Ratio
==========================  ==================================================================  ======  =====
134.4 MHz base and flight   ``u_engine_1/u_sram_ext/u_macro/A_ADDR[7]``                         Metal3  245
                            (``u_engine_1/u_sram_ext/net14967``)
150 MHz base and flight     ``g_engine_2.u_engine_2/u_sram_frame/u_macro/A_ADDR[5]``            Metal3  250
                            (``g_engine_2.u_engine_2/u_sram_frame/net11879``)
derivative base and flight  ``u_engine_0/u_sram_demod_a/u_macro/A_ADDR[0]``                     Metal4  235
                            (``u_engine_0/u_sram_demod_a/net10128``)
==========================  ==================================================================  ======  =====

The limit is 200. The flow's ``check_antennas`` had passed all six: it reads the macros'
abstracts, which give each pin only the wire and gate area of its pin layer (Metal2), while the
macros' layouts join an input's gates through more wiring, up to 41% of the limit, and join an
output's driver to its pin only through the macro's own metal.

Fix
---

Commits 5de583f, 64b5455, 3fefd79, 8af6845 and 3906acf (flow/diodes.tcl; AISD decoder
specification, section Antenna diodes; integration notes, section Antennas): an
``sg13g2_antennanp`` on the net beside every macro input, every cell input that a macro output
drives, every input pin that drives a cell and every cell input that an input pin drives, placed
before global routing and again for every pin that a later repair or the flight ECO creates.

Own checks, each seen to fail on a bad input:

- ``make check-diodes`` on a saved database. On the derivative's final database of ``rel10`` it
  passed (1,796 macro inputs, 59 input pins, 443 cell inputs, 2,298 pins each with a diode, the
  farthest 29.28 um from its pin), and with one diode removed in memory (``make
  check-diodes-break``) it failed on that pin (``port apb_pwdata[0]``).
- ``make check-antenna-gds`` on a final GDS (scripts/antenna_gds.py). ``make
  check-antenna-gds-break`` runs it on the 256x16 macro with a 0.26 x 200.26 um Metal2 plate on
  ``A_ADDR[0]``: 12 items, ratio 304.5 on Metal2 to TopMetal2, FAIL. The same layout with an
  ``sg13g2_antennanp`` joined to the plate by a Via1 gave no item (run by hand, not a make
  target).

Release run ``rel10``
---------------------

An empty build folder (a new machine), one design per five CPUs, 5 flow threads. Synthesis to the
repaired tree (``6_2_repair``) ran at 92412cd; no later commit changes those stages' inputs, so
their stage hashes are those of the final commit. From global routing on, the stages ran at the
commits below, each started again where a fault stopped it:

========  ============================================================  ==========================================
Commit    Event                                                         Change
========  ============================================================  ==========================================
5de583f   the grades' global route stage stopped: 31 west sample pins   input pins' diodes on the nearest free
          without a diode within 40 um (the legalizer had put them      site, held while the others make room
          36 to 60 um off, behind the input buffers)                    (64b5455; comments only, 3fefd79)
3fefd79   the 150 MHz base's global route stage stopped: a hold         every new diode so placed; pins matched
          buffer at a sample pin had taken the pin's diode in the        to diodes by augmenting paths (8af6845)
          nearest-first pairing, its own diode legalized 40 um off
8af6845   the derivative's global route stage stopped on a sort of      real sort (3906acf)
          integers given a real distance
3906acf   the 150 MHz base's route stage stopped in its second repair   the rounds' setup repair removes no
          round: GRT-0703 (no route segment at a pin position) in       buffer (7398378)
          ``repair_timing -setup``, while removing a buffer merged the
          routes of its two nets in the incremental global route
========  ============================================================  ==========================================

The 134.4 MHz base and the derivative ran their route stages at 3906acf. In both, every round's
setup repair found no violation (RSZ-0098 in each round), so the option of 7398378 changes nothing
in them; their stage stamps were written again with 7398378's hashes (``make`` on the stamp files,
then ``make -t``), and the later stages ran on those databases. The 150 MHz base ran its route
stage again at 7398378.

The 134.4 MHz base's repair rounds session (route stage) had measured its third round and found
nothing to repair when droute.tcl was edited on disk for 7398378; the running session read the
rest of the file as changed and stopped (``invalid command name "}"``, log kept as
``6_4_route.first.log``). Its third round had started by saving the database, so the rounds session
was run again by hand on that database (``ROUTE_ROUNDS_SESSION=1``, log ``6_4_route.replay.log``):
its one round measured the same figures as the third round (no slew or load violation, shift hold
+0.150 / +0.043 ns, register skew 0.449 ns, macro lead 0.451 to 0.554 ns), repaired nothing and
saved ``6_4_route``. A running OpenROAD script must not be edited.

Commit a3d360c changes only a comment in the flight ECO's settings; the flights' stage stamps
were written again for it in the same way.

Results of ``rel10``
--------------------

Strict antenna check of the final GDS (``make check-antenna-gds``, 2 threads, about 20 minutes a
revision beside the other runs):

=================  ======================================  ======================================================================
Revision           Result                                  Note
=================  ======================================  ======================================================================
134.4 MHz base     PASS, 0 items                           rel9's fault: A_ADDR[7] of engine 1's extrinsic macro, 245 on Metal3
134.4 MHz flight   PASS, 0 items
150 MHz base       PASS, 0 items                           rel9's fault: A_ADDR[5] of engine 2's frame macro, 250 on Metal3
150 MHz flight     not laid out at writing
derivative base    PASS, 0 items                           rel9's fault: A_ADDR[0] of engine 0's demod A macro, 235 on Metal4
derivative flight  PASS, 0 items (both flights of rel10)
=================  ======================================  ======================================================================

Diodes (``make check-diodes`` on the final databases): 3,388 pins each with a diode in the
134.4 MHz and 150 MHz bases (2,694 macro inputs, 59 input pins, 635 cell inputs), 2,298 in the
derivative's base and flight (1,796, 59, 443); the farthest diode stands 39.80, 36.08 and 29.28 um
from its pin. The route stages add diodes for the pins that their repairs create, 30 to 57 at
global routing and 9 to 50 a repair round.

Sign-off and timing, as far as the runs had gone at writing:

- 134.4 MHz base: ``--record`` SIGNOFF PASS (29), ``--release`` SIGNOFF PASS (30): setup
  +0.611 ns slow, hold +0.037 ns fast, 58.28 mW, 51,418 placed cells (rel9: +0.486 ns,
  +0.005 ns, 58.20 mW, 47,814).
- 134.4 MHz flight (ECO: 79 added, 4 resized, 3 moved; +0.593 ns setup, +0.035 ns hold fast):
  ``--record`` not ended at writing, its ``slack`` check passed (42 of 42).
- 150 MHz base: ``--record`` not ended at writing, its ``slack`` check passed (42 of 42).
- Derivative base: ``--record`` SIGNOFF PASS (29), ``--release`` SIGNOFF PASS (30): setup
  +0.635 ns, hold +0.011 ns fast, 42.73 mW, 34,826 placed cells (rel9: +0.546, +0.020, 42.69,
  32,464).
- Derivative flight: ``--record`` FAIL on ``slack``, hold at the fast corner on sample input paths:
  with the ECO's hold margin of 0.005 ns, -0.0085 ns on 19 endpoints (``smp_data[26]``), where the
  ECO read +0.019 ns; with 0.035 ns (commit 0a06bd7), -0.005 ns on 13 (``smp_data[8]``), where the
  ECO read +0.035 ns. The flight's port budgets refer to the register at the mean clock arrival;
  sign-off took ``u_engine_1/u_check/crc[6]_reg/CLK`` at the fast corner. The cause is taken to be
  the one found before for port paths, the ECO picking another register with three corners
  loaded; that was not checked on this run. The gap on these paths is about 40 ps, and the margin
  did not close it. Not fixed.
- 150 MHz base: the route stage ended at +0.186 ns setup on the flow's extraction (rel9's base
  signed off at +0.356 ns), under the 0.27 ns kept for the flight, and with a macro clock lead of
  0.406 to 0.620 ns, outside 0.4 to 0.6 ns: the second round trimmed the tree (register skew
  0.591 ns) and set the lead again (0.432 to 0.613 ns), and the third, which may change neither,
  measured 0.620 ns. ``make clock-report`` fails on it. Not fixed.

Release run ``rel11``
---------------------

``rel11`` continues ``rel10`` in the same build folder on a new session: the 150 MHz base from its
route stage, and the three flights, each from its first ECO step. The 134.4 MHz and derivative
bases are ``rel10``'s, since no commit since changed their stages' inputs (their stage hashes
were compared).

Cause of the derivative flight's hold miss. The port budgets refer to the register nearest the
mean clock arrival (``at_mean_arrival`` in signoff's SDC helper), which the constraints pick when
they are read, from the parasitics that the session holds at that moment and from every corner
that it has loaded. The ECO's sessions read the constraints before the extraction, so they picked
from clock arrivals without wires. On ``rel10``'s derivative flight (``6_final``, the flow's
extraction, sessions run by hand):

==========================================  ===========================================  ==================
Session                                     Reference of ``clk``                         Hold, fast corner,
                                                                                         ``smp_data[8]``
==========================================  ===========================================  ==================
constraints first, three corners (the ECO)  ``u_regs/snapshot[0]_reg``                   at least +0.035
extraction first, three corners             ``u_engine_0/u_seq/msg_plen[0]_reg``         -0.01 ns
extraction first, fast corner alone         ``u_engine_0/u_demod/branch_one[71]_reg``    -0.0050 ns
sign-off, fast corner                       ``u_engine_0/u_demod/branch_one[71]_reg``    -0.005 ns
==========================================  ===========================================  ==================

The ECO's own report gave +0.035 ns as the worst hold of any endpoint. The fast corner alone gave
sign-off's reference and its figure on the same 13 endpoints (``capture_data[8]``, ``[1]`` and
``[13]`` worst). Fix (commit fc88e56): the ECO's slew and hold
steps read the extraction before the constraints, and the ECO's last timing check
(``eco/timing.tcl``) times each mode and corner in a session of its own, extraction first, as
sign-off does; ``eco/check.tcl`` now also fails on a hold, slew or load miss. On ``rel10``'s
derivative flight the new check read hold -0.005 ns on 13 endpoints at the fast corner in both
modes and failed (``flight eco: hold -0.005 ns in func at fast, hold -0.005 ns in shift at
fast``).

150 MHz base (commit 2ddd670): four route repair rounds instead of three. The first three
repeated ``rel10``'s figures; the third round, which now may change the tree, trimmed it again and
gave one stage each to the three macros that led by more than 0.56 ns (engine 1's sample and
frame macros, engine 2's sample macro), and the fourth measured:

=====  =============  ============  ====================  ================
Round  Setup, slow    Register      Macro lead            Hold, fast
       (flow)         skew
=====  =============  ============  ====================  ================
1      -1.412 ns      0.511 ns      0.502 to 0.580 ns     -0.030 ns
2      +0.375 ns      0.591 ns      0.432 to 0.613 ns     +0.007 ns
3      +0.186 ns      0.494 ns      0.406 to 0.620 ns     +0.008 ns
4      +0.334 ns      0.446 ns      0.419 to 0.546 ns     +0.034 ns
=====  =============  ============  ====================  ================

Both route stages ended with no router violation and no open net, ``6_5_open`` found none.

Flights of ``rel11`` (ECO check, each corner alone; sign-off):

=================  ==============================  ======================  ==========================
Flight             ECO change (added, resized,     Hold, fast (ECO /       Setup, slow (ECO /
                   moved)                          sign-off)               sign-off)
=================  ==============================  ======================  ==========================
134.4 MHz          79, 4, 3 (as in ``rel10``)      +0.035 / +0.035 ns      +0.593 / +0.593 ns
150 MHz            67, 0, 0                        +0.035 / +0.035 ns      +0.313 / +0.313 ns
derivative         55, 1, 0                        +0.035 / +0.035 ns      +0.634 / +0.634 ns
=================  ==============================  ======================  ==========================

Sign-off (own ``--out`` folders, 4 or 5 threads, the 150 MHz flight's ``--release`` on 8):

- 150 MHz base: ``--record`` SIGNOFF PASS (29), ``--release`` SIGNOFF PASS (30); setup +0.334 ns
  slow, hold +0.029 ns fast (shift +0.022 ns), 64.78 mW, 51,393 placed cells, IR 0.106%.
- 134.4 MHz flight: ``--record`` SIGNOFF PASS (30), ``--release`` SIGNOFF PASS (31); 58.29 mW,
  ``cells_changed`` 56.
- 150 MHz flight: ``--record`` SIGNOFF PASS (30); 64.79 mW, ``cells_changed`` 42;
  ``--release`` SIGNOFF PASS (31).
- Derivative flight: ``--record`` SIGNOFF FAIL with 29 passed, failing only ``slack`` on the open
  items' row ``aisd_2e_flight:slack`` (``nothing fails under the pending row``); the row was
  removed (commit 9feeffe) and ``--release`` gave SIGNOFF PASS (31); 42.74 mW, ``cells_changed`` 51.

In the sign-off run of ``rel10``'s second derivative flight the reference register for ``clk`` at
the fast corner was ``u_engine_0/u_demod/branch_one[71]_reg`` (its effective constraints); the
register named for ``rel10`` above was not found in that run's folder.

Own checks, ``make check-antenna-gds`` (0 items on the 150 MHz base and the three flights),
``make views check-views`` on both revisions of each design and ``make check-abstract`` (10 of 10)
passed. The revision tables (doc/revision_tables.rst) were generated again from the
``--release`` runs with ``make core-slew`` on their extractions; the worst core-net transitions are
1.010, 0.998 and 1.101 of 1.2 ns in the 134.4 MHz, 150 MHz and derivative bases, and 0.776, 0.765
and 0.766 of 0.8 ns in their flights. Not run: a ``make signoff`` from an empty build folder at the final commit.
