views-base-2/3, views-flight-2/3 and grid-2: hand-off views and grid of release 1.1
=================================================================================

Release 1.1 shrank the outline, so the hand-off views, the pin tables and the grid derivation of
release 1.0 no longer describe the block. They were made again from the 1.1 base (``route-6``),
its flight revision (``eco-12``) and the base's sign-off power (``base11-2``), on cores 12 to 14::

   make pin-table
   make views check-views REVISION=base VIEWS_CPUS=12-14 VIEWS_THREADS=3
   make views check-views REVISION=flight VIEWS_CPUS=12-14 VIEWS_THREADS=3
   make clock-report FLOW_CPUS=12-14 FLOW_THREADS=3
   make clock-report BUILD=build/aisd_flight FLOW_CPUS=12-14 FLOW_THREADS=3
   taskset -c 12-14 python3 scripts/grid_budget.py --signoff build/signoff/base11-2 --out build/grid-2
   make check-views REVISION=base VIEWS_CPUS=12-14 VIEWS_THREADS=3 CHECK_VIEWS_BREAK=<check>
   make scan-shift NETLIST=build/aisd/6_final.v CHAINS=build/aisd/reports/scan_chains.txt \
     BUILD=build/views-work/scan-route-6 FLOW_CPUS=12-14

The figures went into the integration notes and into the specification, section Power grid.

Base views
----------

``views-base-2`` built every view in about 5 minutes and passed every check. The Liberty models
match the full netlist within 0.8 ps, and the hand-off constraints reproduce all 346 port and
design slacks of each mode within 1 ps::

   pass supply_VSS               use GROUND, layers TopMetal1, 28 straps
   pass slow_clock_to_output     worst -0.0008 ns at apb_prdata[21] (block 1.2178, model 1.2169), tolerance 0.010
   pass slow_insertion_min       worst +0.0000 ns at clk (block 1.0773, model 1.0773), tolerance 0.010
   pass func_slacks              346 slacks within 0.001 ns of the project's constraints, 0 not
   worst slack with the hand-off constraints: max slow 0.322329, min slow 0.169673, max typ 1.743083, min typ 0.094833, max fast 2.388789, min fast 0.033351
   view checks passed: base

Each check was then run once with ``CHECK_VIEWS_BREAK`` set to gds, lef, netlist, spef, liberty
and sdc in turn, and each failed on its altered copy::

   FAIL gds                      differs from build/aisd/6_final.gds
   FAIL pin_shapes               layers and positions, 1 differ {smp_data[0]}
   FAIL sim_connections          161536 pin connections; 1 of the database's missing {...}; 1 not in it {...}
   FAIL slow_coverage            1 drivers unannotated input13640/X, 0 partly ; 33 inputs that nothing reads
   FAIL slow_setup               worst +0.0687 ns at apb_psel (block 0.4271, model 0.4958), tolerance 0.010
   FAIL func_slacks              346 slacks within 0.001 ns of the project's constraints, 1 not {{smp_data[0]} max all: 2.775912 against none}

The ``rst_n`` removal in ``shift`` was timed with the hand-off views in plain OpenSTA (fast
corner, ``aisd.shift.sdc``). Its worst endpoint is now ``u_loader/ld_data[8]_reg`` at +0.139 ns,
where sign-off reads +0.178 ns. In 1.0 it was ``u_rst_sync/sync_meta_reg`` at -0.017 ns. The
flow now repairs that removal with the ports' earliest arrival 0.04 ns early, and the hand-off
SDC keeps the constraints' own value.

======================================  =============================  =============================
Figure                                  1.0 (route-2, views-base-1)    1.1 (route-6, views-base-2)
======================================  =============================  =============================
die                                     2,171.52 x 1,447.74 um         2,137.44 x 1,425.06 um
TopMetal1 supply pins                   28 VDD, 29 VSS                 28 VDD, 28 VSS
``clk`` insertion, slow (Liberty)       0.819 to 1.586 ns              1.077 to 1.966 ns
``clk`` insertion and skew, slow        1.704 ns, 0.340 ns             2.102 ns, 0.478 ns
(``make clock-report``)
setup, slow, ``func`` (views)           +0.543 ns                      +0.322 ns
hold, fast, ``func`` (views)            +0.037 ns                      +0.033 ns
``rst_n`` removal, fast, ``shift``      -0.017 ns                      +0.139 ns
(views)
same three in sign-off                  +0.697, +0.062, +0.017 ns      +0.546, +0.056, +0.178 ns
                                        (signoff-2)                    (base11-2)
``clk`` reference pin of the SDC        ``u_engine_1/u_demod/``        ``g_engine_2.u_engine_2/``
                                        ``pair_cost[3]_reg``           ``u_check/verdict_length[4]_reg``
======================================  =============================  =============================

The gap between the views and sign-off on setup grew from 0.15 ns to 0.22 ns. The views carry the
flow's extraction, so the chip will see +0.322 ns.

Flight views
------------

``views-flight-2`` built every view, but only the GDS and LEF checks passed. The LEF is the same
file as the base's byte for byte. Every check that reads a netlist failed::

   FAIL link_aisd.pg.v           STA-0171
   FAIL link_aisd.v              Error: 171 build/views/flight/aisd.v line 7739, syntax error
   flight view checks failed: netlist spef liberty sdc

Line 7739 is ``wire 5_hold_slew_115887;``. After routing, the ECO of eco-12 mended slew on the
extraction with buffers named after the stage (``repair_extracted_slews ${stage}_slew`` in
eco/2_hold.tcl), and in stage ``5_hold`` that gave buffer ``5_hold_slew_115897`` and net
``5_hold_slew_115887`` at the top level. A Verilog name may not start with a digit unless it is
escaped, and the installed OpenROAD writes such names bare. Names inside the hierarchy, such as
``\u_packer/5_hold_slew_015886``, are escaped for their ``/`` and read back. The flow's own
``build/aisd_flight/6_final.v`` has the same line, and the flight's sign-off run ``flight11-1``
stopped there in eight checks (``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``,
``frozen``, ``power``, ``ir``), while its timing checks passed. A copy of ``aisd.v`` with the two
names escaped by hand links in OpenSTA, and the flight SPEF then annotates every driver but the 33
unread inputs.

The ECO has since been changed to the prefix ``flight_${stage}_slew``. The flight revision was not
rebuilt with it during these runs, so its views must be built and checked again.

The project's own timing of the flight database, which reads the database and not the netlist,
ran as part of the SDC check: setup +0.319 ns at the slow corner and hold +0.013 ns at the fast
corner in ``func`` with the flight constraints, and +0.123 ns on the ``rst_n`` removal in
``shift``. ``make clock-report`` on eco-12 gave an insertion of 2.096 ns and a register skew of
0.472 ns at the slow corner, against 2.102 ns and 0.478 ns on the base.

Views of the clean run (views-base-3, views-flight-3)
-----------------------------------------------------

Both revisions were then made again by the clean ``make signoff`` of commit c7658fc (runs
``base11-3`` and ``flight11-2``, runs/runs.rst), whose flight ECO names its slew buffers
``flight_5_hold_slew_*``. The views of both were built and checked on core 14 alone::

   make views check-views REVISION=base VIEWS_BUILD_base=<clean>/build/aisd VIEWS_CPUS=14 VIEWS_THREADS=1
   make views check-views REVISION=flight VIEWS_BUILD_flight=<clean>/build/aisd_flight VIEWS_CPUS=14 VIEWS_THREADS=1

Each took 12 to 15 minutes, and each passed all 60 checks (``view checks passed: base``, ``view
checks passed: flight``). The base's figures are those of ``views-base-2`` to the last digit
printed. The flight's netlists now link (``pass link_aisd.v 0 warnings``), its LEF is the base's
byte for byte, and its models match the full netlist within 0.8 ps::

   pass slow_setup               worst -0.0000 ns at msg_tready (block 0.9286, model 0.9286), tolerance 0.010
   pass slow_clock_to_output     worst -0.0008 ns at apb_prdata[21] (block 1.2178, model 1.2169), tolerance 0.010
   pass fast_hold                worst +0.0000 ns at smp_data[28] (block 0.4017, model 0.4017), tolerance 0.010
   pass func_slacks              346 slacks within 0.001 ns of the project's constraints, 0 not

Worst slacks with the hand-off constraints (flow extraction, ``func``; the flight's carry its
0.06 ns hold uncertainty):

=========  =============  ============  ============  ============  ============  ============
Revision   max slow       min slow      max typ       min typ       max fast      min fast
=========  =============  ============  ============  ============  ============  ============
base       +0.322         +0.170        +1.743        +0.095        +2.389        +0.033
flight     +0.319         +0.150        +1.746        +0.075        +2.385        +0.013
=========  =============  ============  ============  ============  ============  ============

Grid
----

``grid-2`` solved the grid of route-6 with the base11-2 power (58.1 mW) in about 3 minutes and
passed. The solver reproduces sign-off's 0.965 mV with sign-off's sources::

   current per rail        48.43 mA, macros 19.59 mA, logic 28.84 mA
   TopMetal1 straps        28 VDD, 28 VSS, pitch 75.60 um, width 2.20 um, 1.73 mA each on average
   case     VDD mV  VSS mV  worst %  hot mV  hot %   max feed mA  max TopMetal1 mA  max Metal1 mA
   full      0.857   0.965   0.080   1.324   0.110        0.000             0.000         0.0716
   p3024     0.996   1.170   0.098   1.606   0.134        0.686             0.373         0.0716
   heaviest strap          VSS at x = 1006.48 um, 2.54 mA
   Metal1 rail     0.440   0.0755      5.8
   block share             0.134 % used at 125 C with straps every 302.4 um, 0.25 % reserved (3.0 mV); chip 2.75 % (33.0 mV)
   grid_budget: PASS

===========================================  ======================  ======================
Figure                                       1.0 (route-2,           1.1 (route-6,
                                             signoff-2)              base11-2)
===========================================  ======================  ======================
current per rail                             57.1 mA                 48.4 mA
heaviest TopMetal1 strap                     2.87 mA                 2.54 mA
largest rail stack load                      63 uA                   47 uA
drop at 125 C, chip straps 302.4 um apart    0.161%                  0.134%
drop at 125 C, fed at the edges only         0.534%                  0.447%
smallest current-density margin (Metal1)     4.9                     5.8
===========================================  ======================  ======================

Every figure moved in the block's favour with the lower power, and the derivation calls for no
change of the grid or of the chip's strap rules.

Not checked
-----------

The altered-copy runs were made on the base's views only (``views-base-2``); the flight's views
are checked by the same scripts. The remark of the Power grid section that the platform's fitted
wire resistances give a drop four to five times higher was not measured again. ``make
clock-report`` on route-6 notes a macro clock lead of 0.482 to 0.605 ns at the slow corner, just
outside the planned 0.40 to 0.60 ns. ``make scan-shift`` on the route-6 netlist passed on all nine
chains, with its work folder under build/views-work. The grid was not solved again on the clean
run's power, which is within 0.01 mW of ``base11-2``'s (runs/power-1.1.rst).
