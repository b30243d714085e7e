t11, gap-1: the 1.1 base at 6.667 ns, and the flow against sign-off
====================================================================

Release 1.1's base was rebuilt from commit 33102b8 (``make gds``, 8 threads), and sign-off's
timing group gave its figures to the last digit: setup +0.54597 ns and hold +0.056369 ns, as in
``base11-3``::

   signoff run signoff/aisd.toml --only timing -j 6 --out build/signoff/t11
   figures: period_ns=7.44 setup_slack_ns=0.54597 hold_slack_ns=0.056369 timed_endpoints=27476

Classes at 6.667 ns
-------------------

``make timing-classes`` timed that layout on sign-off's extraction (``t11``, slow corner, one
corner in the session as sign-off has it) with the 150 MHz constraints, and sorted every setup
endpoint by class::

   make timing-classes CLASS_ODB=build/aisd/6_final.odb CLASS_SIGNOFF=build/signoff/t11 \
     CLASS_SDC=constraints/aisd_150.func.sdc CLASS_OUT=build/classes/base11-150.txt

====================  =========  =======  =========  =========================================================
Class                 Endpoints  Failing  Worst      Worst path
====================  =========  =======  =========  =========================================================
recursion             424        0        +0.860 ns  ``u_engine_1/u_demod/metric[68]`` to ``metric[55]``
soft output           1,029      0        +0.313 ns  ``u_engine_1/u_demod/a_din[35]`` to ``sum_one_1[11]``
SRAM reads            576        0        +0.138 ns  engine 2 demod B ``A_DOUT[46]`` to ``dout[46]``
SRAM writes           975        0        +0.169 ns  ``u_engine_1/u_demod/track_valid`` to the sample macro's ``A_MEN``
clock gate enables    70         1        -0.227 ns  engine 2 ``u_demod/track_valid`` to ``u_seq/clock_gate_2/GATE``
``smp_*`` in          31         0        +0.690 ns  ``smp_valid`` to ``u_loader/capture_valid``
``smp_ready`` out     1          0        +1.248 ns  ``u_loader/smp_ready`` to the pin
``msg_tready`` in     78         1        -0.063 ns  ``msg_tready`` to ``u_packer/wanted[2]``
message outputs       34         0        +1.589 ns  ``u_packer/msg_tlast`` to the pin
APB                   49         0        +4.974 ns  ``presetn`` to ``u_prst_sync/sync_meta``
test and reset ports  21         0        +0.531 ns  ``rst_n`` to ``u_rst_sync/sync_out``
rest                  10,516     2        -0.163 ns  ``u_packer/last_served[0]`` to ``pk_rd_addr[0]``
====================  =========  =======  =========  =========================================================

The four failing endpoints add up to -0.510 ns. The other miss in the rest is
``u_packer/pk_done[2]`` to ``pk_rd_en[2]`` (-0.057 ns). The soft output, which the plan expected
to lead, has 0.313 ns to spare, so the grade needs no RTL change. The clock gate's enable is a
path of 19 cells through the sequencer, whose gate takes its clock 0.63 ns ahead of the
registers, and the packer's paths cross the block from the engines. Both are for the flow's
repair at the new period. ``msg_tready`` passed nine gates to ``wanted[2]`` because synthesis
merged the output buffer's select into the adder of ``wanted``; synthesis now keeps the prepared
next states as nets, and the port then passes one mux level (three cells and the fanout
buffers in a trial synthesis, where it had nine).

The class report counts 66 unannotated drivers: the 33 unread inputs, at rise and fall.

Flow against sign-off
---------------------

On the same database the flow's own final timing read setup +0.322 ns at the slow corner and hold
+0.033 ns at the fast corner, where sign-off read +0.546 and +0.056 ns, which is the gap that the
hand-off views showed in release 1.1. The flow's extraction is sign-off's: the same rules, cut
resistances and capacitance scaling, and its SPEF annotated every driver. The difference is in
the cells' Liberty files. The flow read the kit's copies (revision 0.1.4), and sign-off reads the
flow platform's copies (revision 0.1.3). In the kit's revision every input pin gives
``rise_capacitance_range`` and ``fall_capacitance_range`` up to about 10% either side of the
nominal value, where the platform's give one value, and some delay, constraint and power tables
differ as well. With the kit's files every path read slower on the late side and faster on the
early side, so the flow was pessimistic on both setup and hold.

``make hold-gap`` timed the layout as the flow does (both corners in one session, the flow's
SPEF), with the kit's Liberty and then with the platform's, and compared every endpoint with
sign-off's table of ``t11``. The gap is the flow's slack less sign-off's.

================================  ============  ==========  ==========  ==========  ==========
Endpoints                         Liberty       Worst gap   Median      Flow worst  Sign-off
================================  ============  ==========  ==========  ==========  ==========
setup, slow, all 13,739           kit           -0.358 ns   -0.038 ns   +0.3223 ns  +0.5460 ns
setup, slow, all 13,739           platform      -0.053 ns   0.000 ns    +0.5460 ns  +0.5460 ns
hold, fast, all 13,725            kit           -0.056 ns   -0.015 ns   +0.0334 ns  +0.0564 ns
hold, fast, all 13,725            platform      -0.004 ns   0.000 ns    +0.0564 ns  +0.0564 ns
hold, fast, near the bar (159)    kit           -0.035 ns   -0.023 ns
hold, fast, near the bar (159)    platform      -0.004 ns   0.000 ns
================================  ============  ==========  ==========  ==========  ==========

With the platform's Liberty the worst slacks agree exactly on both sides, and every register and
macro endpoint agrees to the picosecond. What is left is at the ports: setup up to 52.6 ps and
hold up to 4.4 ps either way. The ports' budgets count from the register nearest the mean clock
arrival (the constraints' ``at_mean_arrival``). Sign-off picks it in a session with one corner,
and the flow, with both corners loaded, picks the register nearest the mean at both, which at the
slow corner arrives 52.6 ps earlier. Outputs then read 52.6 ps worse in the flow and inputs
52.6 ps better. The route repair's setup margin of 0.1 ns covers the inputs.

The flow, the ECO, the hand-off views and ``make core-slew`` now read the platform's Liberty for
the cells; the macros keep the kit's views, which both sides read alike. Before that fix the
row for the apb_prdata registers showed gaps of +11.7 ns, because sign-off's table has a row for
each clock that reaches such an endpoint and the flow's search gave a path of each group: both
sides now keep the worst row of an endpoint.

Not checked: the shift mode's gap, and the typical corner.

g150-1, ecotest: a first pass of the grade
------------------------------------------

``g150-1`` (commit bf2c989, the kit's Liberty still in the flow) took the grade to GDS with the
1.1 die. The flow read +0.004 ns at global route and +0.115 ns on its own extraction after the
route repair; the same database read +0.223 ns once timed with the platform's Liberty (the start
of ``ecotest``). ``ecotest`` (commit 87d1534) ran the flight's first steps on it and, with the
setup margin raised to 0.4 ns in a copy of the settings, saw the new sizing step act::

   [INFO RSZ-0100] Repair move sequence: SizeUpMove
   [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
   2_hold_test: 0 slew and 0 capacitance violations; setup wns 0.406 ns (slow); ...

Sizing down after the tree took the worst placement-estimate slack from +0.170 to +0.089 ns in
``g150-1``, for under 0.1 mW at 134.4 MHz, so the grade leaves it out.

rel1: both grades from an empty build folder
--------------------------------------------

``rel1`` built both grades side by side from an empty build folder (commit 87d1534, 8 threads
each). At 150 MHz the flow's extracted setup was +0.183 ns after the first detailed route and
+0.362 ns after the second repair round, with 0 slew and capacitance violations. Its first flight
ECO stopped twice, each time at a fault of the ECO rather than of the base:

- A slew buffer hopped along one clock wire for eight legalization rounds
  (``ERROR: 1 cells keep a pin under a clock wire``). The blockage now reaches five tracks beyond
  the cell, and the buffer settled in three rounds.
- The ECO upsized 15 registers for slew, and three clock nets were open once the base's clock
  wires were put back (``ERROR: clock net clk_e0_ctrl_l3_14 is open``). Cells on clock nets are now
  held while the resizer repairs and never upsized; their nets are buffered instead (20 buffers,
  no register resized).

With both fixes (commit ef63b69) the flights passed the ECO's own checks: 0 of 1,083 (134.4 MHz)
and 0 of 1,077 (150 MHz) clock nets off the base's wires. Sign-off of the four configurations
then ran. Setup and hold, by sign-off (``func``, slow setup and fast hold):

==================  ==========  ==========
Configuration       Setup       Hold
==================  ==========  ==========
134.4 MHz base      +0.334 ns   +0.039 ns
134.4 MHz flight    +0.334 ns   +0.019 ns
150 MHz base        +0.362 ns   +0.015 ns
150 MHz flight      +0.362 ns   +0.018 ns
==================  ==========  ==========

Both 134.4 MHz configurations failed ``electrical`` at one pin::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_engine_0/u_sram_demod_b/u_macro/A_DOUT[18] 64.07 fF (at most 64)

The flow read the same 64.07 fF (check slack -7.3e-5 pF), but its violation count, which forgives
a miss inside its rounding, was zero, and the route repair stopped. It now repeats a round when
any slew or capacitance check slack is negative (commit 38626a8), which changes both grades from
detailed routing on. The run was stopped there; at that point the 150 MHz base had passed 14
checks, among them ``slack``, ``electrical``, ``equiv``, ``bench`` and ``routing``. Its classes at
6.667 ns, on that run's extraction (run ``rel1``, compare the 1.1 base's table above):

====================  =========  =======  =========
Class                 Endpoints  Failing  Worst
====================  =========  =======  =========
recursion             441        0        +0.617 ns
soft output           1,027      0        +0.479 ns
SRAM reads            576        0        +0.362 ns
SRAM writes           975        0        +1.087 ns
clock gate enables    70         0        +0.484 ns
``smp_*`` in          31         0        +2.118 ns
``smp_ready`` out     1          0        +1.428 ns
``msg_tready`` in     77         0        +0.497 ns
message outputs       34         0        +1.608 ns
APB                   49         0        +4.960 ns
test and reset ports  21         0        +0.608 ns
rest                  10,502     0        +0.529 ns
====================  =========  =======  =========

The flight's slew buffers (``sg13g2_buf_16``) delay their nets by 0.182 to 0.264 ns at the slow
corner (20 at 150 MHz, on paths with 1.41 ns of slack or more; one of 0.204 ns at 134.4 MHz),
timed on the flights' own extraction. The class report counts 106 unannotated drivers here,
against 66 on the 1.1 base; sign-off's ``parasitics`` check passed on the same extraction, and the
difference was not looked into.
