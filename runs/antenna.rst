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
