route-2: first full pass with scan, and the first whole sign-off
=================================================================

The RTL of commit 9623e1e (11-bit demodulator metrics, full-weight a-priori value, soft flag
search, design review D1 and D4) was taken from synthesis to GDS with::

   make gds BUILD=build/aisd FLOW_CPUS=0-7 FLOW_THREADS=8

in about 35 minutes, with the flow of the same commit: scan chains stitched after global
placement, hold repaired in both the functional and the shift case analysis, and extraction with
the kit's rules and the capacitance scaled per corner as sign-off reads it. Then every check ran
once (``signoff-1``)::

   signoff run signoff/aisd.toml -j 8

Flow figures
------------

=========================================  ==============================================
Figure                                     Value
=========================================  ==============================================
synthesized cells                          46,525 (engine 14,598, ``aisd_demod`` 9,181)
placed cells, routed cells                 53,322, 54,869 (5,560 scan flops)
die                                        2,171.52 x 1,447.74 um, 3,143,800 um2, ratio 1.500
utilization                                52.12% at the floorplan, 54.53% routed
scan chains                                8 x 686 on ``clk``, 72 on ``pclk``, no lockup latch
global route overflow                      0
detailed route violations                  0, one antenna round after each routing pass
hold cells                                 384, 6,271 um2, 0.78% of the cell area
=========================================  ==============================================

The flow's own timing, slow corner unless stated::

   5_dpl timing: setup wns 0.495 ns (slow), tns 0.000 ns; hold wns -0.656 ns (slow), -0.267 ns (fast)
   6_2_repair timing: setup wns 0.574 ns (slow), tns 0.000 ns; hold wns 0.088 ns (slow), 0.044 ns (fast)
   6_3_grt timing: setup wns 0.090 ns (slow), tns 0.000 ns; hold wns 0.101 ns (slow), 0.052 ns (fast)
   round 1: 126 slew and 13 capacitance violations
   round 1: shift hold 0.022 ns (slow), -0.016 ns (fast)
   round 3: 0 slew and 0 capacitance violations
   6_final timing: setup wns 0.543 ns (slow), tns 0.000 ns; hold wns 0.116 ns (slow), 0.037 ns (fast)

Sign-off
--------

Every check passed or had nothing to judge, but for ``record`` (no row yet in runs/signoff.csv)
and two rows of signoff/pending left over from route-1, under which nothing failed any more.
Both were settled for the next run, ``signoff-2`` (``--record``, commit a644e35), which gave
``SIGNOFF PASS aisd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` with
the same figures and wrote runs/signoff.csv.

======  ======  ============  ============  ==========================================
Mode    Corner  Setup (ns)    Hold (ns)     Worst setup path
======  ======  ============  ============  ==========================================
func    slow    +0.697        +0.151        ``u_engine_0/u_demod/sum_zero_1[0]_reg`` to
                                            ``best_zero[10]_reg`` (soft output)
func    typ     +1.995        +0.107        ``msg_tready`` to ``u_packer/skid_data[17]_reg``
func    fast    +2.561        +0.062        ``msg_tready`` to ``u_packer/skid_data[15]_reg``
shift   slow    +4.407        +0.152        ``u_regs/word_select[0]_reg`` to ``snapshot[22]_reg``
shift   typ     +5.584        +0.074        as above
shift   fast    +6.255        +0.017        as above; hold is the removal of ``rst_n`` at
                                            ``u_rst_sync/sync_meta_reg``
======  ======  ============  ============  ==========================================

The worst hold in ``func`` is at the demod macros' data inputs
(``u_engine_1/u_demod/b_din[39]_reg`` to ``u_sram_demod_b/u_macro/A_DIN[39]``, +0.062 ns fast).
Other sign-off figures: clock latency 1.417 ns and register skew 0.325 ns (slow), clock slew
53 ps; power 68.5 mW on the workload; static drop 0.09%; wire 2,605,644 um, 346,074 vias;
worst slew 0.521 ns at a sample macro input against its 0.595 ns limit; DRC 0 markers (the
kit's deck without the density rules, 1,484 s), LVS 12 of 12; gate simulation 24 of 24; ``equiv``
and ``rtl`` pass, the latter with 6 of 19,650 points on random cycles (``u_frame.soft_zero[7]``
and its stage). Mutants: 27 of 30 and 17 of 20 caught, and the six survivors are listed below.

Project's own checks on the same build
--------------------------------------

========================  ===============================================================
Check                     Result
========================  ===============================================================
``make check-floorplan``  pass: 52.12%, ratio 1.4999, macros, pins, 5,560 scan flops;
                          with a settings copy at 60% and 1.6 it fails on both
``make clock-report``     pass: insertion 1.704 ns, register skew 0.340 ns (slow), macros
                          0.513 to 0.595 ns ahead; fast 0.690 ns and 0.145 ns; fails
                          with ``SKEW_LIMIT=0.30``
``make hold-share``       pass: 0.78%; fails with a limit of 0.5%
``make scan-shift``       pass: 9 chains, 0 mismatches on ``6_final.v``; with
                          ``SCAN_BREAK=3`` chain 3 fails
``make xreset``           pass: every control output known at every edge after reset; with
                          ``XRESET_BREAK=1`` ``msg_tvalid`` and ``msg_tlast`` fail
========================  ===============================================================

Weak points
-----------

The fast-corner margins are thin: hold +0.062 ns in ``func`` and the removal of ``rst_n`` at
the reset synchronizer +0.017 ns in ``shift``. The flight revision will need them larger.

The mutant survivors were read, not proved. Four leave the ports unchanged by construction: the
frame clock gate's test enable inverted (clock always on), the demod A mask held at 1 (it only
widens writes into bits that are dead by then), ``track_valid`` without reset (always written
before it is read) and the check's ``start`` term in its bit counter. Two are test weaknesses
that stand: bit 6 of one frame candidate stuck at 0 in one compare, and an inverted term of the
frame clock gate's enable. Both change internal soft values, and no burst of the bench turns
such a change into a different message or iteration count.

``equiv`` and ``rtl`` compare the functional mode only; the shift mode rests on the scan shift
simulation, which checks the chains' connection and order and not their timing.
