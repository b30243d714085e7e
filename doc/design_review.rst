Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no part
in it, looking for faults they could show with a failing case. Each finding is numbered as in the
review record of the architecture. The fixes are part of the specification (the plan and the
interface specification); the last column names the testbench run, model assertion or flow run
that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``msg_tready`` registered before use, the word shown after a stall is sent twice,
       lost, or ``msg_tvalid`` drops before the handshake.
     - serious
     - Two-entry output buffer in the packer; ``msg_tready`` reaches the output registers' load
       enables through one multiplexer.
     - Bench run with random ``msg_tready`` stalls and hold assertions.
   * - R2
     - The last free engine takes a burst's last word; the next burst's first word is accepted
       a cycle later with no engine free and is overwritten.
     - serious
     - One-word holding register in the loader; ``smp_ready`` falls from the next cycle.
     - Bench runs with back-to-back bursts and every engine busy (workload and stalls).
   * - R3
     - The HDLC flag has six ones, so a run-of-ones trellis that forbids a sixth one everywhere
       destroys every flag, and one that allows it everywhere adds nothing.
     - serious
     - The stuffing rule applies only inside the window between the flags found by the previous
       iteration's search; the first frame pass and any pass after a failed search run without
       it.
     - Model cases with stuffed bits next to both flags (stuff case); bench run on that case.
       The window now comes from the soft flag search of D1.
   * - R4
     - 8-bit frame metrics with 8-bit a-priori inputs spread by 252 and the modulo compare picks
       the wrong survivor; 10-bit demodulator metrics overflow at full scale.
     - serious
     - Input scaling derived from the spread bound: samples shifted right by 4, the frame
       decoder's input by 3; frame candidates within 112 of 128; spread taken within one half of
       the phase trellis. The demodulator now has 11-bit metrics and a full-weight a-priori value
       (D4).
     - Model assertions at every step of every case; bench run with full-scale strong bursts.
   * - R5
     - A toggle handshake reset by ``presetn`` alone reloads defaults or loads a mix of bits; an
       unclamped cap of 7 breaks the latency limit.
     - serious
     - Four-phase level handshake; access word held and not cleared by ``presetn``;
       configuration reset by ``rst_n`` only; cap clamped to 1 to 6 on the ``clk`` side; CTRL
       read back from the ``clk`` side.
     - Bench run with writes of 0 and 7, each reset alone in each cycle of a CTRL transfer, and
       read-back compared with the iterations the engines use.
   * - R6
     - ``rst_n`` during a counter read clears the snapshot under the sample and returns torn bits
       without an error.
     - serious
     - Snapshot register without reset, level acknowledge, ``apb_pslverr`` when the ``clk``
       reset status was asserted at any point of the access.
     - Bench run with ``rst_n`` in each cycle of a counter read.
   * - R7
     - A burst aborted without ``last`` merges with the next good burst, which is then lost or
       decoded under the wrong tag.
     - serious
     - A word with ``first`` always starts a new burst at symbol 0; the open burst is dropped
       and counted as malformed.
     - Model malformed case (aborted burst, one-word burst, orphan words, over-long burst);
       bench run on it with the counters checked.
   * - R8
     - With ``clk`` stopped, or ``rst_n`` released before ``clk`` runs, an APB access to a
       ``clk`` register is never acknowledged and ``apb_pready`` stays low.
     - serious
     - ``clk`` reset status from the reset synchronizer's output, synchronized into ``pclk``;
       bounded wait of 32 ``pclk`` cycles; either ends the access with ``apb_pslverr``.
     - Bench run with APB accesses while ``clk`` is stopped, before and after ``rst_n`` is
       released.
   * - R9
     - SRAM input hold was taken as 0.85 ns; the kit gives 1.06 to 1.10 ns on the 256x48 data
       and mask pins at the slow corner and 0.42 ns at the fast one, where the early macro clock
       shrinks to about 0.2 ns.
     - serious
     - The kit's figures in the plan; about 650 delay cells at the macro inputs budgeted, placed
       beside the pins and counted in the hold-buffer share.
     - Routed run, hold at both corners, and the hold-buffer share script.
   * - R10
     - The clock budget summed 1.2 and 1.0 ns as 2.4 and left out the clock gates, which take
       insertion to 2.5 to 2.9 ns.
     - moderate
     - One level of gates at each slice's tap with a strong buffer after it; leaf tree of three
       levels at most; 2.5 ns budgeted.
     - Insertion delay and skew script on the routed run, slow corner.
   * - R11
     - The vertical trunk up the west column was planned on Metal5, which is horizontal in this
       kit.
     - moderate
     - Vertical leg on Metal4, legs along the slices on Metal5.
     - Floorplan check (routing layers) and the clock trunk script.

Found during specification
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The eight-state phase trellis splits into two halves that never meet, because the phase
       changes by a quarter turn every symbol. The metric difference between halves grows
       without bound over a burst, so a modulo compare across halves in the soft output fails.
     - serious
     - Compares inside the ACS only ever meet states of one half. The soft output uses only the
       half with the larger best metric at the end of the forward recursion, chosen from an
       exact difference built outside the loop.
     - Model assertions (modulo and exact compares agree, per-step change of each half's
       maximum); bench cases with random quarter-turn carrier phases.

Found during verification
-------------------------

These are weaknesses of the specified algorithm that the reference model showed on generated
bursts. The figures come from ``model/stats.py`` (2,048 bursts at each noise with payload ones
0.9, or 1,024 random payloads with extra noise on the flags), run on the model before and after
the fixes of D1 and D4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The first frame pass had no window, so ``y`` was 0 everywhere and the second demodulator
       pass repeated the first. The a-priori value then entered at one eighth of its weight, so
       extra iterations rarely helped: at noise 95, 19 of 2,048 bursts passed at iteration 3 and
       none at iteration 2.
     - moderate
     - D1 and D4. At noise 95, 63 bursts now pass at iteration 2 and failures fall from 403 to
       335; at noise 110, from 1,103 to 983. Bursts still seldom need more than three
       iterations, because the frame pass adds information only where the stuffing rule binds.
     - ``model/stats.py``; workload and basic cases, which hold bursts of 3 to 6 iterations.
   * - V2
     - A flag bit that the check reads could not be repaired. With no end of frame there was no
       window, and the frame decoder only ever pushes bits towards 0. With extra noise of 120 on
       the flags, 212 of 1,024 bursts failed.
     - moderate
     - D1: the check no longer reads the flag bits. With the same noise 55 fail; with noise 200
       on the flags, 388 against 708.
     - Stuff case, a burst whose hard decisions misread the end flag and that passes.
   * - V3
     - The hard decision was taken from the frame decoder's value ``L``, in units of 8, so a one
       needed ``x`` >= 8. At noise of 95 LSB on an amplitude of 300, 563 of 1,000 bursts passed
       the first iteration, against 799 with the sign of ``x``.
     - serious
     - The hard decision now uses ``x + 8 (L - v)``, the a-posteriori value in the units of
       ``x``.
     - Model statistics; the cases regenerated with the new decision.

Second review of the plan
-------------------------

A second reading of the plan and the requirements gave four cases. Each was checked against the
specification, the model and the bench as they stood.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The window came from the previous iteration's hard flag search. A single wrong flag bit
       left every frame pass without the rule, so all iterations were alike and the burst was
       lost. Even with clean flags the second demodulator pass repeated the first.
     - serious
     - A soft flag search on the demodulator's output during its backward recursion picks the
       pair of flags with the lowest cost, so every frame pass has a window. The check uses
       those positions and keeps exact destuffing and CRC between them.
     - Stuff case (end flag misread, passes); ``model/stats.py`` figures under V1 and V2.
   * - D2
     - The eight phase states split into two sets that never meet, and their gap outgrows the
       modulo range, so a bit value taken across both sets can come from the wrong one.
     - serious
     - Already handled by S1: compares only within a half, and the half chosen from an exact
       difference built outside the loop.
     - Model assertions at every step. In the cases the halves end up to 10,472 apart in the
       first iteration (every strong burst above 1,024), and the bench passes on them.
   * - D3
     - A CTRL write cut by ``presetn`` or a time-out could leave a ``pclk`` copy of the setting
       different from the one in use, and a clamped value would read back unclamped.
     - serious
     - Already handled by R5: the settings exist only in the ``clk`` domain, after clamping,
       and CTRL is read back through the snapshot. A write that ends in error may or may not
       have taken effect.
     - Config run (clamping and resets in every cycle of a write, each followed by a probe of
       the cap in use); clkstop run (a write that times out as ``clk`` restarts).
   * - D4
     - The demodulator took the frame decoder's extrinsic value shifted right by 3, so feedback
       had one eighth of its weight.
     - serious
     - The a-priori value enters at full weight. Demodulator metrics widen to 11 bits, with the
       spread bound derived again (candidates within 768 of 1,024); the demod macros hold four
       11-bit metrics and half the a-priori value each.
     - Model assertions of the new bounds; every case regenerated; ``model/stats.py``.

Review of the 150 MHz grade
---------------------------

The plan's section on the 150 MHz grade was read against the requirements and the records of
releases 1.0 and 1.1 (findings G1 to G5). Three findings on release 1.1 (F1 to F3) are fixed on
both grades in release 1.2. The runs named are in runs/runs.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The setup shortfall at 6.667 ns was counted as 0.08 ns, and the flow, which read 0.22 ns
       worse than sign-off, would see up to 0.45 ns and repair too much.
     - serious
     - The 1.1 base was timed at 6.667 ns on sign-off's extraction and its endpoints sorted by
       class (specification, section Timing). Four endpoints miss, none of them in the soft
       output or the recursions, so the RTL stays. The flow reads sign-off's Liberty (F1).
     - ``t11`` and the class tables in runs/grade-150.rst; the release runs ``rel4`` (class table
       in runs/release-1.2.rst) and ``rel5`` (150 MHz base setup +0.294 ns in both).
   * - G2
     - ``msg_tready`` (3.7 ns in) passed up to nine gates to the packer's bookkeeping registers,
       about +0.11 ns at 6.667 ns before derating.
     - serious
     - A budget row for every port group; synthesis keeps the packer's prepared next states, so
       the port passes one mux level to each register it loads. Its timing report shows that no
       registered copy is needed.
     - Class tables of ``rel1`` (``msg_tready`` +0.497 ns) and ``rel4`` (+0.373 ns); the
       grade's sign-off runs of ``rel4`` and ``rel5`` pass.
   * - G3
     - The ECO repairs slew and hold only, and its check fails on negative setup, so a base closed
       near zero leaves the flight no room.
     - serious
     - The flight margin is derived from the flights' slew buffers (``sg13g2_buf_16``, 0.18 to
       0.26 ns each at the slow corner): a base keeps 0.27 ns of setup, which both 1.2 bases
       exceed. The test enable trees are repaired to 0.5 ns in the base, so the flight finds no
       driver at its largest size over 0.8 ns. The ECO gains a step that sizes cells up for setup
       after hold repair, inside its 4%, and never resizes a cell on a clock net.
     - ``rel3``: the 150 MHz base signed off at +0.173 ns, under the 0.27 ns, because the route
       repair aimed at 0.1 ns; it now aims at 0.33 ns (the margin plus the port paths' gap between
       the flow and sign-off). ``rel4`` and ``rel5``: 150 MHz base +0.294 ns, flight +0.294 ns with
       11 / 0 / 0 cells added, resized, moved; the sizing step seen to act in ``ecotest``.
   * - G4
     - 58.11 mW scales to 64.9 mW at 150 MHz, 2.1 mW under the 67.0 mW goal.
     - moderate
     - The grade keeps 1.1's clock tree and bank gates; power is reported by part after each
       closure run.
     - ``rel4`` and ``rel5``: 150 MHz base 64.84 mW, flight 64.84 mW; breakdown by part in
       runs/release-1.2.rst.
   * - G5
     - The flow derived the outline from the synthesized area, so any growth would move the die up
       a row and over the goal.
     - moderate
     - The grade's die and core are set to 1.1's in ``flow/settings_150.tcl``. ``make
       check-abstract`` compares the grade's LEF abstract with the 134.4 MHz grade's and was seen
       to fail on a moved pin.
     - ``make check-floorplan`` (51.93%) and ``make check-abstract`` (10 of 10 items) in ``rel2``,
       ``rel3``, ``rel4`` and ``rel5``; the check failed in ``rel2`` with ``ABSTRACT_BREAK=msg_tready``.
   * - F1
     - The flow and the hand-off views read setup 0.22 ns and hold 22 to 33 ps worse than
       sign-off on the same layout.
     - serious
     - The cause is the cells' Liberty revision: the kit's gives pin capacitance as a range, the
       flow platform's copy, which sign-off reads, gives one value. The flow, the ECO and the
       views read the platform's. On the 1.1 base the worst setup and hold then agree exactly,
       and only port paths differ, by up to 52.6 ps, through the reference register that each
       picks.
     - ``gap-1`` in runs/grade-150.rst.
   * - F2
     - The worst core-net transition was 1.165 of 1.2 ns on the base and 0.787 of 0.8 ns on the
       flight, at a clock gate's test enable on ``scan_en``.
     - moderate
     - Case analysis hid the ``scan_en`` and ``test_mode`` trees from every repair after
       placement. They are now released for each repair and slew count, and repaired at
       placement to a transition of their own (0.5 ns).
     - In ``rel2`` the 150 MHz base still kept a net at 1.172 of 1.2 ns, which the repair had
       counted as under the limit on its estimate. The route rounds now count slews on extracted
       wires 5% inside the limit and buffer what is left (specification, section 150 MHz grade). ``make
       core-slew`` on the ``rel5`` sign-off extractions: worst core net 0.931 and 1.014 of
       1.2 ns (bases), 0.743 and 0.722 of 0.8 ns (flights); doc/revision_tables.rst.
   * - F3
     - One macro led the registers by 0.605 ns against the planned 0.4 to 0.6 ns, and the clock
       report only noted it.
     - moderate
     - Read with sign-off's Liberty (F1), the same tree leads by 0.471 to 0.594 ns, inside the
       plan's range; the 0.605 ns came from the kit's Liberty. The range was also derived again
       from the read and write budgets at 6.667 ns (0.374 to 0.640 ns on the 1.1 base), which
       contains 0.4 to 0.6 ns. The clock report now fails outside the plan's range, and was seen
       to fail on the 1.1 base with ``MACRO_LEAD="0.5 0.6"``.
     - ``make clock-report`` on each revision of ``rel4`` and ``rel5``: skew 0.414 and 0.428 ns, macro lead
       0.453 to 0.569 and 0.445 to 0.559 ns (134.4 and 150 MHz). In ``rel2`` the rebuilt trees missed the skew
       (0.610 and 0.671 ns), and in the first ``rel3`` base the lead (0.524 to 0.630 ns); both were
       fixed in the flow (specification, section Floorplan), see runs/release-1.2.rst.

Review of the two-engine derivative
-----------------------------------

The plan's section on the two-engine derivative, its locked limits and the project as released in
1.2 were read against the requirements (findings J1 to J4). Three findings on release 1.2 (H1 to
H3) are fixed on both grades of the three-engine block in release 1.3. The runs named are in
runs/runs.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The bench held every workload run to 58,000 bursts a second whatever the engine count, so
       two engines (about 40,200) end in BENCH FAIL, and the derivative's bench, gate simulation
       and mutants could never pass.
     - serious
     - The bench's floor follows the engine count that ``ENGINES`` reads: 58,000 for three,
       39,000 for two. Nothing else in the bench changed.
     - The derivative's bench passes at 134.4 MHz (40,210 bursts a second); the three-engine
       bench gives the same figures as before (60,264 bursts a second, latency 6,439, turnaround
       6,696 cycles).
   * - J2
     - The macro placement stopped on the derivative's core (west column 27 um against 30.24 um),
       the floorplan check expected the three-engine row's orientations, and the APB pins started
       east of the top frame macro.
     - serious
     - Rows and their order come from each configuration's settings (``north_row``,
       ``south_row``); the clock and test pins and the APB pins are placed from those rows; the
       check takes each macro's orientation from its side of its band and compares the rows
       found with the settings.
     - ``make check-floorplan CONFIG=aisd_2e`` passes on ``fp2e-a`` and ``fp2e-b``, and fails
       with ``FLOORPLAN_BREAK=1`` (demod B of engine 0 turned to R0). The 134.4 MHz grade's
       macros and pins are those of ``rel5``.
   * - J3
     - An upright sample macro's Metal4 supply pins would run parallel to the Metal5 straps, which
       could then not reach them.
     - moderate
     - Every macro keeps the grades' orientation: R0 above its band, MX below it.
     - The derivative's ``grid`` and ``lvs`` checks in sign-off.
   * - J4
     - Synthesis took ``NUM_ENGINES`` from a make variable that defaulted to 3, and the four-state
       simulation read the three-engine design file, so a derivative build could fall back to
       three engines.
     - serious
     - The top reads ``AISD_NUM_ENGINES`` when the design file defines it. The flow, the
       four-state simulation and the floorplan check read the engine count, sources and defines
       from the design file that the configuration names, and synthesis stops unless the top holds
       that many engines.
     - The derivative's synthesis log (two engines, ten macros), ``make xreset CONFIG=aisd_2e``
       and the derivative's ``equiv``.
   * - H1
     - 40 packer gates (the prepared ``go_`` and ``stop_`` next states) drove nothing, so their
       nets had no wire, ``make check-views`` failed on SPEF coverage on every revision, and the
       integration notes quoted release 1.1's views.
     - moderate
     - The keep on those nets is needed only through mapping. It is removed after ABC, and the
       sweep takes out the 43 drivers and the 70 cells behind them. ``msg_tready`` still passes
       one mux level to the load enables. ``make check-unloaded`` counts cells whose outputs reach
       no pin or port.
     - ``make check-unloaded`` fails on ``rel5``'s final database (40 cells) and passes on every
       revision of release 1.3; the 134.4 MHz netlist equals ``rel5``'s cell type by cell type
       in every module but the packer (113 cells fewer); ``make check-views`` on every revision.
   * - H2
     - The 50% band along each macro pin edge was a hard blockage to the detailed placer, so it was
       empty after placement and the delay cells at the macro inputs sat outside it.
     - moderate
     - The band keeps logic out through placement and the tree, and hold repair removes it before
       the delay cells are moved beside the macro pins (specification, section Pin edge bands).
     - The repair stage's count of cells in the bands on every base.
   * - H3
     - The 134.4 MHz databases of ``rel4`` and ``rel5`` differed in their bytes from global
       routing on, though their DEF, netlist and GDS were equal.
     - minor
     - See runs/odb-bytes.rst.
     - runs/odb-bytes.rst.
