AISD integration notes
======================

The AIS burst decoder is delivered to the chip as one hard block, ``aisd``, built on IHP SG13G2.
It holds 47,765 cells and 15 SRAM macros (route-6), runs ``clk`` at 7.440 ns and ``pclk`` at
20.0 ns, and has its own power grid up to TopMetal1. The chip places it, joins its supply straps
from TopMetal2, drives its clocks and resets and routes to its pins at the edges. The function of
the ports is given in the AISD interface specification. The block's clocking, resets and
floorplan are in the AISD decoder specification.

Figures name the run that made them. ``route-6`` is the routed base revision of release 1.1 and
``base11-2`` its sign-off. The clean rebuild of release 1.1 repeated that base with the same
figures (sign-off run ``base11-3``) and made the flight revision on it (sign-off run
``flight11-2``). ``views-base-3`` and ``views-flight-3`` are the runs of ``make views`` and
``make check-views`` that built and checked the hand-off views of those two revisions.

Outline
-------

The block is a rectangle of 2,137.44 x 1,425.06 um (route-6) with its origin at the lower left
corner. It must be placed in R0, so that the sample stream faces west, the message stream east
and APB north, and the clock pin lies at the southwest corner, next to the chip's clock generator.

The signal pins lie on the block's routing tracks, counted from its origin: Metal2 (vertical) at
a pitch of 0.48 um and Metal3 (horizontal) at 0.42 um. The chip's tracks on these layers must
have the same pitches, and the block's origin must fall on them, so that every pin is on a track.
The default tracks of the OpenROAD flow scripts for SG13G2 use other pitches on Metal2 and Metal3
and leave the pins off track.

Pins
----

The tables below are generated from the route-6 database by ``scripts/pin_table.tcl``
(``make pin-table``). Positions are the centre of each pin, measured along its edge from the
block's origin. Every signal pin is 0.20 um wide and reaches 0.72 um into the block.

West edge, 34 pins, positions from the south:

===================================  =========  ======  =====  ==========  =========  ==========
Pins                                 Direction  Layer   Count  First (um)  Last (um)  Pitch (um)
===================================  =========  ======  =====  ==========  =========  ==========
``smp_data[0]`` to ``smp_data[31]``  input      Metal3  32     703.08      768.18     2.10
``smp_valid``                        input      Metal3  1      770.28
``smp_ready``                        output     Metal3  1      772.38
===================================  =========  ======  =====  ==========  =========  ==========

South edge, 22 pins, positions from the west:

==================================  =========  ======  =====  ==========  =========  ==========
Pins                                Direction  Layer   Count  First (um)  Last (um)  Pitch (um)
==================================  =========  ======  =====  ==========  =========  ==========
``clk``                             input      Metal2  1      11.52
``rst_n``                           input      Metal2  1      13.92
``test_mode``                       input      Metal2  1      16.32
``scan_en``                         input      Metal2  1      18.72
``scan_in[0]`` to ``scan_in[8]``    input      Metal2  9      21.12       40.32      2.40
``scan_out[0]`` to ``scan_out[8]``  output     Metal2  9      42.72       61.92      2.40
==================================  =========  ======  =====  ==========  =========  ==========

East edge, 35 pins, positions from the south:

=====================================  =========  ======  =====  ==========  =========  ==========
Pins                                   Direction  Layer   Count  First (um)  Last (um)  Pitch (um)
=====================================  =========  ======  =====  ==========  =========  ==========
``msg_tdata[0]`` to ``msg_tdata[31]``  output     Metal3  32     652.68      717.78     2.10
``msg_tlast``                          output     Metal3  1      719.88
``msg_tvalid``                         output     Metal3  1      721.98
``msg_tready``                         input      Metal3  1      724.08
=====================================  =========  ======  =====  ==========  =========  ==========

North edge, 79 pins, positions from the west:

=======================================  =========  ======  =====  ==========  =========  ==========
Pins                                     Direction  Layer   Count  First (um)  Last (um)  Pitch (um)
=======================================  =========  ======  =====  ==========  =========  ==========
``pclk``                                 input      Metal2  1      1938.72
``presetn``                              input      Metal2  1      1941.12
``apb_psel``                             input      Metal2  1      1943.52
``apb_penable``                          input      Metal2  1      1945.92
``apb_pwrite``                           input      Metal2  1      1948.32
``apb_paddr[0]`` to ``apb_paddr[7]``     input      Metal2  8      1950.72     1967.52    2.40
``apb_pwdata[0]`` to ``apb_pwdata[31]``  input      Metal2  32     1969.92     2044.32    2.40
``apb_prdata[0]`` to ``apb_prdata[31]``  output     Metal2  32     2046.72     2121.12    2.40
``apb_pready``                           output     Metal2  1      2123.52
``apb_pslverr``                          output     Metal2  1      2125.92
=======================================  =========  ======  =====  ==========  =========  ==========

Thirty-three inputs are read by nothing inside the block: ``apb_penable``, ``apb_paddr[1:0]``,
``apb_pwdata`` bits 3 to 7 and 9 to 31, and ``smp_data[31:30]``. They may be tied or left driven
by the chip's buses.

Supply
------

``VDD`` and ``VSS`` are pins made of vertical TopMetal1 straps that run the full height of the
block, from 0 to 1,425.06 um (route-6). The two nets alternate every 37.80 um.

===  =========  ======  ==========  =================  ================  ==========
Net  Layer      Straps  Width (um)  First centre (um)  Last centre (um)  Pitch (um)
===  =========  ======  ==========  =================  ================  ==========
VDD  TopMetal1  28      2.20        61.48              2102.68           75.60
VSS  TopMetal1  28      2.20        23.68              2064.88           75.60
===  =========  ======  ==========  =================  ================  ==========

Inside the block the straps feed the Metal1 rails of the rows and, through Metal5 straps across
each macro, the macros' Metal4 supply pins. The block has no supply ring and no other supply pin.

The chip joins the block with horizontal TopMetal2 straps that cross it, with TopVia2 at every
crossing with a TopMetal1 strap of the same net. Because each strap runs the full height, a
TopMetal2 strap at any height crosses all 56 of them. The width, pitch and count of the TopMetal2
straps are the chip's, within the limits under Static drop.

Static drop
~~~~~~~~~~~

Sign-off measured a static drop of 0.08% (run ``base11-2``), with every TopMetal1 pin taken as an
ideal source along its whole length. The specification's limit of 3% per rail covers the block and
the chip together. The block keeps 0.25% (3.0 mV) per rail, from its TopMetal1 pins to the cells.
Fed by TopMetal2 straps 302.4 um apart it uses 0.134% at 125 C, and 0.117% with the straps 151.2 um
apart (run ``grid-2``, on the ``route-6`` layout with the ``base11-2`` power, derived in the
specification, section Power grid). The chip has the rest, 2.75% (33.0 mV) per rail, from its
supply to the block's pins, the TopVia2 included. Its straps must be at most 302.4 um apart per
net, with the first and the last within 151.2 um of the south and north edges, 4.0 um wide with two
TopVia2 at every crossing with a pin of their own net.

Layers and blockages
--------------------

The block routes its signals on Metal2 to Metal5 (route-6) and its supply on Metal1, Metal5 and
TopMetal1. TopMetal2 is the chip's. The abstract (``aisd.lef``) says so with obstructions:

=========  ==================================  ===============================================
Layer      Use in the block                    Obstruction in the abstract
=========  ==================================  ===============================================
Metal1     rails, cell pins                    whole outline
Metal2     signals, pins on the north and      whole outline but 0.48 um around each pin
           south edges
Metal3     signals, pins on the west and east  whole outline but 0.42 um around each pin
           edges
Metal4     signals, macro supply pins          whole outline
Metal5     signals, supply straps over the     whole outline
           macros
TopMetal1  supply straps, which are the pins   between the straps, 1.64 um clear of each
TopMetal2  not used                            none
=========  ==================================  ===============================================

No chip wire may cross the block below TopMetal2. Cut layers carry no obstruction. The only via
that the chip places over the block is TopVia2 onto the supply straps.

Antennas
--------

The abstract carries no antenna data. Inside the block, every input pin that drives a cell has an
antenna diode (``sg13g2_antennanp``) beside it, and each cell input that such a pin drives has
another, so the chip's wire to an input pin adds to no unprotected gate of the block. The 33 inputs
that nothing reads join no gate and have no diode. The block's output drivers reach their pins
only through the block's own wiring, so the chip should put a diode beside each gate that an
output drives, as for any hard block. Inside the block the SRAM macros have the same diodes
(AISD decoder specification, section Antenna diodes).

Clocks
------

``clk`` enters at the south edge, 11.52 um from the southwest corner, and ``pclk`` at the north
edge, 1,938.72 um from the west. Each drives its own buffered tree. The insertion delay from the
pin to the block's clock sinks, taken from the Liberty views (views-base-2, rising edge, no
derate), is:

======  ==================  ==================  ===================  ===================
Corner  ``clk`` first (ns)  ``clk`` last (ns)   ``pclk`` first (ns)  ``pclk`` last (ns)
======  ==================  ==================  ===================  ===================
slow    1.077               1.966               0.531                0.633
typ     0.699               1.284               0.334                0.396
fast    0.489               0.897               0.225                0.264
======  ==================  ==================  ===================  ===================

The earliest sinks of ``clk`` are the 15 macros, which are served ahead of the registers for the
SRAM read path. With 5% derate, ``make clock-report`` on route-6 gave a ``clk`` insertion of
2.102 ns, a mean register arrival of 1.792 ns and a register skew of 0.478 ns at the slow corner,
and 0.837 ns, 0.696 ns and 0.209 ns at the fast corner. The chip balances its tree to the ``clk``
pin against these figures. The port budgets below count from the mean arrival at the registers,
so the chip's registers that exchange data with the block need the same latency as that mean.

The Liberty views carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs. OpenSTA uses them with a propagated clock. With an ideal clock it takes them off the port
arcs, so the port timing then refers to an ideal clock at the block's registers.

Port budgets
------------

The input and output delays of the data ports are given in the AISD interface specification
(section Ports) and are in ``constraints/aisd.func.sdc``. The constraints also set these, which
the chip's side of each port must meet:

===========================================  ===================================================
Ports                                        Constraint (``func``)
===========================================  ===================================================
``scan_en``, ``test_mode``,                  3.72 ns in and out against ``clk`` (``scan_en``
``scan_in[7:0]``, ``scan_out[7:0]``          and ``test_mode`` are held at 0)
``scan_in[8]``, ``scan_out[8]``              10.0 ns in and out against ``pclk``
``rst_n``                                    3.72 ns in against ``clk``, and 7.44 ns at most
                                             from then to the reset synchronizer, no hold check
``presetn``                                  7.44 ns at most from the pin to the reset
                                             synchronizer, no hold check
``clk``, ``pclk``                            driven by ``sg13g2_buf_8``
every other input                            driven by ``sg13g2_buf_4``
every output                                 10 fF load, and 20 fF on every ``msg_*`` port
===========================================  ===================================================

The registers behind the ports, from the route-6 netlist (the row of ``apb_pready`` and
``apb_pslverr`` from the final netlist of the 134.4 MHz base of ``rel9``):

===================================  ===========================================  ==================================
Ports                                Register                                     Cells between pin and register
===================================  ===========================================  ==================================
``smp_data[29:0]``                   ``u_loader/capture_data[*]_reg``             hold delay cell, input buffer
``smp_valid``                        ``u_loader/capture_valid_reg``               input buffer, hold delay cell, one
                                                                                  gate
``smp_ready``                        ``u_loader/smp_ready_reg``                   a buffer, output buffer
``msg_tready``                       ``u_packer`` output and skid registers       input buffer, one to eight gates,
                                     (load enables), the enable of its clock      up to three more buffers
                                     gate ``clock_gate_0``, ``pk_done[*]_reg``,
                                     ``wanted[*]_reg``, ``rejected_reg``,
                                     ``cnt_message_reg``
``msg_tdata``, ``msg_tlast``,        ``u_packer/msg_tdata[*]_reg``,               output buffer
``msg_tvalid``                       ``msg_tlast_reg``, ``msg_tvalid_reg``
``apb_psel``, ``apb_pwrite``,        ``u_regs/psel_q_reg``, ``pwrite_q_reg``,     input buffer, after a hold delay
``apb_paddr[7:2]``, ``apb_pwdata``   ``paddr_q[*]_reg``, ``pwdata_q[*]_reg``      cell on ``apb_psel``,
bits 2:0 and 8                                                                    ``apb_pwrite`` and ``apb_paddr``
                                                                                  bits 3, 5, 6 and 7
``apb_prdata``                       ``u_regs/apb_prdata[*]_reg``                 output buffer
``apb_pready``, ``apb_pslverr``      ``u_regs/ready_q_reg``, ``error_q_reg``,     a NAND and an inverter, output
                                     each ANDed with the ``pclk`` reset status    buffer
                                     (``u_prst_sync``'s output, ``presetn`` in
                                     test mode)
``rst_n``                            ``u_rst_sync`` (both stages, asynchronous    input buffer, hold delay cell
                                     clear)
``presetn``                          ``u_prst_sync`` (both stages)                hold delay cell, input buffer
``scan_in[n]``                       first flip-flop of chain ``n``               input buffer and up to two
                                                                                  buffers (chain 0 a hold delay
                                                                                  cell before it)
``scan_out[n]``                      last flip-flop of chain ``n``                up to four buffers or one delay
                                                                                  cell, output buffer
===================================  ===========================================  ==================================

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a two-flop
synchronizer in their own clock domain, so the chip may release them at any time. Each must be
held low for at least 40 ns. What each reset clears is given in the AISD decoder specification
(section Resets). In test mode (``test_mode`` = 1) both synchronizers are bypassed and the
resets act directly. The tester holds ``rst_n`` high while it shifts.

Test mode and scan
------------------

Every flip-flop is a scan flip-flop. ``scan_en`` = 1 selects shift and opens every clock gate,
and ``test_mode`` = 1 bypasses the reset synchronizers. Both are 0 in functional operation. In
shift both clocks run at 25 MHz (40.0 ns) and every port has 10.0 ns in and out against its
clock (``constraints/aisd.shift.sdc``). The chains of route-6 (``scan_chains.txt``):

======  ================================  ========  ==========
Chains  Ports                             Clock     Flip-flops
======  ================================  ========  ==========
0 to 7  ``scan_in[n]``, ``scan_out[n]``   ``clk``   686 each
8       ``scan_in[8]``, ``scan_out[8]``   ``pclk``  72
======  ================================  ========  ==========

No chain changes clock, so there is no lockup latch. ``make scan-shift`` shifts a pattern through
all nine chains on the route-6 netlist and passes.

Views
-----

``make views REVISION=base`` builds the views of a revision into ``build/views/aisd/base/`` from its
routed database, and ``make check-views REVISION=base`` checks them. Every view comes from the
same database, and each timing view is written at one corner.

======  ==================================  ================================  ================
Corner  Cell Liberty                        Macro Liberty                     Capacitance
======  ==================================  ================================  ================
slow    ``sg13g2_stdcell_slow_1p08V_125C``  ``RM_IHPSG13_*_slow_1p08V_125C``  extracted x 1.12
typ     ``sg13g2_stdcell_typ_1p20V_25C``    ``RM_IHPSG13_*_typ_1p20V_25C``    extracted
fast    ``sg13g2_stdcell_fast_1p32V_m40C``  ``RM_IHPSG13_*_fast_1p32V_m55C``  extracted x 0.88
======  ==================================  ================================  ================

The kit's macro models have no fast corner at -40 C, so the fast corner pairs the cells at -40 C
with the macros at -55 C.

=================================  =====================================================================
File                               Content
=================================  =====================================================================
``aisd.gds``                       the layout, with the macros' and cells' layouts merged
``aisd.lef``                       abstract: outline, pins, obstructions, supply pins on TopMetal1
``aisd.{slow,typ,fast}.lib``       timing model at one corner, ``func`` mode
``aisd.pg.v``                      netlist with supply connections, for the chip's LVS (fill left out)
``aisd.v``                         netlist without supply connections, for simulation and timing
``aisd.{slow,typ,fast}.spef``      parasitics, coupling capacitance included
``aisd.{func,shift}.sdc``          the constraints of each mode, written back by OpenSTA
=================================  =====================================================================

Each timing model was written in a session with only its corner loaded, on that corner's
parasitics, with the ``func`` constraints less ``set_driving_cell`` on the clock pins and less
``set_load``. OpenSTA's ``write_timing_model`` otherwise keeps the constraints' port loads in the
arrivals that it tables against load, and an output is then late by the delay of its load. The
models have no derate and no clock uncertainty, since the chip applies its own. Setup and hold of
an input are single values that include the ``sg13g2_buf_4`` of the constraints at that input,
and each output has one clock-to-output table, used for both early and late, since each output
has a single register behind it.

The hand-off SDC files source no procedures and need no variables of the project. Their port
delays refer to one register clock pin for each clock
(``g_engine_2.u_engine_2/u_check/verdict_length[4]_reg/CLK`` for ``clk``,
``u_regs/apb_prdata[0]_reg/CLK`` for ``pclk``, views-base-2), the one nearest the mean arrival at
all three corners, so they must be read with the block's netlist.

What ``make check-views`` checked in views-base-2, and what it did not (views-base-3 and
views-flight-3 ran the same checks on the clean rebuild, and all passed):

============  ====================================================  ==============================================
View          Checked (all passed)                                  Not checked
============  ====================================================  ==============================================
GDS           same bytes as the flow's ``6_final.gds``              DRC and LVS of this file (base11-2 ran them
                                                                    on the same layout)
LEF           size, and pin names, directions, uses, layers and     routing to it at chip level, and antenna data
              positions against the database. Obstruction on        (the abstract has none)
              Metal1 to TopMetal1 over all but the clearance
              around the pins, none over a pin, none on TopMetal2.
Liberty       setup and hold of every input, clock to output of     slew dependence of setup and hold, ``shift``
              every output at 20 fF, and the clock insertion,       mode, power
              against the full netlist with the same corner's
              parasitics, within 10 ps at each corner (worst
              difference 0.8 ps)
netlists      read back and linked (``aisd.pg.v`` against the       simulation of these files (``make
              LEFs, ``aisd.v`` against the Liberty), every pin      scan-shift`` and sign-off simulate the flow's
              connection equal to the database's, every supply      netlist, written by the same command), and LVS
              pin on ``VDD`` or ``VSS``                             of ``aisd.pg.v``
SPEF          C_UNIT of each corner, and every driver annotated     accuracy against sign-off's own extraction
              but the 33 unread inputs, which have no wire
SDC           read in plain OpenSTA without warnings,               reading in other tools
              ``check_setup`` clean, worst slack of every port
              and of the design at each corner within 1 ps of the
              project's constraints
============  ====================================================  ==============================================

Each check was seen to fail on an altered copy in views-base-2 (``CHECK_VIEWS_BREAK``): a pin
moved by one track, a flip-flop input moved to another net, one net's parasitics removed, one
setup value raised by 0.1 ns, one input delay removed and one byte added to the layout.

Timed with these views (views-base-2), the block has a setup slack of +0.322 ns at the slow
corner and a hold slack of +0.033 ns at the fast corner in ``func``. In ``shift`` the removal
check of ``rst_n`` has +0.139 ns at the fast corner, at ``u_loader/ld_data[8]_reg``. Sign-off
extracts the layout afresh and measured +0.546 ns, +0.056 ns and +0.178 ns for the same checks
(base11-2). The views' parasitics are the flow's own extraction, so the chip's timing with them
will show the views-base-2 figures.

The budget of that removal counts from the register nearest the mean clock arrival, which the flow
and sign-off each pick from their own extraction. The flow therefore repairs it with the earliest
arrival of ``rst_n`` and ``presetn`` 0.04 ns before the constraints' value (AISD decoder
specification, section Timing), and the hand-off constraints keep the constraints' own value. The
tester holds ``rst_n`` high while it shifts, so the removal check has no edge to time in
``shift``, but the chip's timing will report it.

Density and fill
----------------

The block's layout contains no metal fill. The filler cells in its rows carry no devices and are
left out of both netlists. Its DRC in base11-2 ran the kit's deck without the density rules.
The chip inserts fill on every layer, over the block too, and checks density on the whole chip.
The block's parasitics and timing do not include that fill.

Revisions
---------

Two revisions of the block are delivered, with the same outline, pins, supply straps and
function.

========  =================  =======================  ================================================
Revision  Model              Database                 Constraints
========  =================  =======================  ================================================
base      engineering model  ``build/aisd``           ``constraints/aisd.func.sdc``,
                                                      ``constraints/aisd.shift.sdc``
flight    flight model       ``build/aisd_flight``    ``constraints/aisd_flight.func.sdc``,
                                                      ``constraints/aisd_flight.shift.sdc``
========  =================  =======================  ================================================

The flight revision raises the hold uncertainty from 0.04 ns to 0.06 ns and lowers the maximum
transition on core nets from 1.2 ns to 0.8 ns. It is closed by a timing ECO on the routed base
database, which resizes and adds cells but keeps the logic, floorplan, macros, pins, power grid
and clock tree topology. Its views are built by the same recipe (``make views REVISION=flight``)
from ``build/aisd_flight`` into ``build/views/aisd/flight/``, and checked by ``make check-views
REVISION=flight``. The figures in this note are of the base revision.

The flight revision adds 22 cells, resizes 6 and moves 4 of the base's 47,885 instances, which
count its 105 antenna diodes and 15 macros too (the ECO's count in the clean rebuild). Of the added
cells, 11 are slew buffers and 11 antenna diodes; sign-off counts 11 added, 6 resized and 4 moved
(``flight11-2``). It changes no pin, strap, macro or clock tree topology, so the chip's floorplan
and power grid serve both, and every one of the 1,090 clock nets keeps the base's wires. Its clock
insertion moves by 6 ps (``make clock-report`` on the flight: 2.096 ns and register skew
0.472 ns at the slow corner, against 2.102 ns and 0.478 ns). On the flow's extraction with the
flight constraints it has a setup slack of +0.319 ns at the slow corner and a hold slack of
+0.013 ns at the fast corner in ``func`` (views-flight-3). In sign-off (``flight11-2``) it has a
setup slack of +0.543 ns at the slow corner and a hold slack of +0.036 ns at the fast corner in
``func``, and +0.159 ns on the ``rst_n`` removal in ``shift`` at the fast corner.

The flight's views of views-flight-3 pass every check, its LEF is the base's byte for byte, and its
netlists link. The earlier flight revision ``eco-12`` named one buffer and its net with a leading
digit (``5_hold_slew_115887``), which ``write_verilog`` writes without the escape that Verilog
needs, so its netlists did not read; the ECO now prefixes these names with ``flight_``.

Each revision's timing is tabled in the AISD revisions note.

Speed grades
------------

The block comes in two speed grades, 134.4 MHz (``clk`` at 7.440 ns) and 150 MHz (6.667 ns), each
in a base and a flight revision. Both grades have the same RTL, function, ports and register map,
and the same die, pins, supply straps and obstructions, so they share one LEF abstract and one
place in the chip's floorplan. ``make check-abstract`` compares the two grades' abstracts item by
item (outline, every pin's layer and rectangle, pin order along each edge, supply straps,
obstructions) and fails on any difference.

What differs is timing. The chip takes a grade's Liberty models, netlist, SPEF and constraints
together, from the views of that grade, and times its own paths to the block with them:

=========  ==============================  =============================  ==================================
Grade      Databases (base, flight)        Constraints                    Views (``make views CONFIG=...``)
=========  ==============================  =============================  ==================================
134.4 MHz  ``build/aisd``,                 ``constraints/aisd*.sdc``      ``build/views/aisd/``
           ``build/aisd_flight``
150 MHz    ``build/aisd_150``,             ``constraints/aisd_150*.sdc``  ``build/views/aisd_150/``
           ``build/aisd_150_flight``
=========  ==============================  =============================  ==================================

The port budgets are absolute and the same in both grades: samples in 3.3 ns, messages out
3.7 ns and APB 8 ns from the clock at the block's pin. At 150 MHz the block keeps 3.37 ns after
the sample input and 2.97 ns before the message output, so the neighbours see the timing they see
at 134.4 MHz. The block's clock insertion and the macros' clock lead differ slightly between the
grades' layouts, and each grade's Liberty carries its own.


The views of release 1.3 were built and checked for all six revisions in the release run ``rel7``
(commit f5265d8), and every check passed on each, SPEF coverage included: the 40 packer gates
that drove nothing in release 1.2 are gone (finding H1). The other figures of this note that name
release 1.1 runs are unchanged for the grades, whose outline, pins and grid are the same.

Two-engine derivative
---------------------

The derivative is the 134.4 MHz block with two engines and ten macros, in a smaller outline of
its own (AISD decoder specification, section Two-engine derivative). Its function, register map,
ports, port order along each edge, clocks, constraints and port budgets are those of the 134.4
MHz grade, and so are the rules above on placement in R0, tracks, layers, obstructions, resets,
test mode and views. It does not drop into the grades' place. Its ``ENGINES`` register reads 2.

========  ==============================  ==============================  ====================================
Item      Databases (base, flight)        Constraints                     Views (``make views CONFIG=aisd_2e``)
========  ==============================  ==============================  ====================================
files     ``build/aisd_2e``,              ``constraints/aisd_2e*.sdc``    ``build/views/aisd_2e/``
          ``build/aisd_2e_flight``
========  ==============================  ==============================  ====================================

The outline is 1,757.76 x 1,171.80 um (2,059,743 um2) with its origin at the lower left corner.
The pins below are generated from the derivative's base by ``scripts/pin_table.tcl`` (``make
pin-table CONFIG=aisd_2e``), with positions as for the grades.

West edge, 34 pins, positions from the south:

===================================  =========  ======  =====  ==========  =========  ==========
Pins                                 Direction  Layer   Count  First (um)  Last (um)  Pitch (um)
===================================  =========  ======  =====  ==========  =========  ==========
``smp_data[0]`` to ``smp_data[31]``  input      Metal3  32     574.98      640.08     2.10
``smp_valid``                        input      Metal3  1      642.18
``smp_ready``                        output     Metal3  1      644.28
===================================  =========  ======  =====  ==========  =========  ==========

South edge, 22 pins, positions from the west:

==================================  =========  ======  =====  ==========  =========  ==========
Pins                                Direction  Layer   Count  First (um)  Last (um)  Pitch (um)
==================================  =========  ======  =====  ==========  =========  ==========
``clk``                             input      Metal2  1      11.52
``rst_n``                           input      Metal2  1      13.92
``test_mode``                       input      Metal2  1      16.32
``scan_en``                         input      Metal2  1      18.72
``scan_in[0]`` to ``scan_in[8]``    input      Metal2  9      21.12       40.32      2.40
``scan_out[0]`` to ``scan_out[8]``  output     Metal2  9      42.72       61.92      2.40
==================================  =========  ======  =====  ==========  =========  ==========

East edge, 35 pins, positions from the south:

=====================================  =========  ======  =====  ==========  =========  ==========
Pins                                   Direction  Layer   Count  First (um)  Last (um)  Pitch (um)
=====================================  =========  ======  =====  ==========  =========  ==========
``msg_tdata[0]`` to ``msg_tdata[31]``  output     Metal3  32     526.68      591.78     2.10
``msg_tlast``                          output     Metal3  1      593.88
``msg_tvalid``                         output     Metal3  1      595.98
``msg_tready``                         input      Metal3  1      598.08
=====================================  =========  ======  =====  ==========  =========  ==========

North edge, 79 pins, positions from the west:

=======================================  =========  ======  =====  ==========  =========  ==========
Pins                                     Direction  Layer   Count  First (um)  Last (um)  Pitch (um)
=======================================  =========  ======  =====  ==========  =========  ==========
``pclk``                                 input      Metal2  1      1369.92
``presetn``                              input      Metal2  1      1372.32
``apb_psel``                             input      Metal2  1      1374.72
``apb_penable``                          input      Metal2  1      1377.12
``apb_pwrite``                           input      Metal2  1      1379.52
``apb_paddr[0]`` to ``apb_paddr[7]``     input      Metal2  8      1381.92     1398.72    2.40
``apb_pwdata[0]`` to ``apb_pwdata[31]``  input      Metal2  32     1401.12     1475.52    2.40
``apb_prdata[0]`` to ``apb_prdata[31]``  output     Metal2  32     1477.92     1552.32    2.40
``apb_pready``                           output     Metal2  1      1554.72
``apb_pslverr``                          output     Metal2  1      1557.12
=======================================  =========  ======  =====  ==========  =========  ==========

Supply pins, TopMetal1 straps over the full height, 0 to 1,171.80 um:

===  =========  ======  ==========  =================  ================  ==========
Net  Layer      Straps  Width (um)  First centre (um)  Last centre (um)  Pitch (um)
===  =========  ======  ==========  =================  ================  ==========
VDD  TopMetal1  23      2.20        61.48              1724.68           75.60
VSS  TopMetal1  23      2.20        23.68              1686.88           75.60
===  =========  ======  ==========  =================  ================  ==========

The supply straps have the grades' width, pitch and offset, so the chip's TopMetal2 straps follow
the rules under Supply. Sign-off measured a static drop of 0.077% on VDD and 0.070% on VSS with every TopMetal1 pin taken
as an ideal source (``rel7``).

``clk`` enters 11.52 um from the southwest corner, as in the grades, and ``pclk`` on the north
edge at 1,369.92 um. ``make clock-report`` on the base of ``rel7`` gives a ``clk`` insertion of
1.851 ns, a mean register arrival of 1.625 ns and a register skew of 0.368 ns at the slow corner,
and 0.747 ns, 0.645 ns and 0.157 ns at the fast corner; the ten macros lead the register mean by
0.473 to 0.550 ns at the slow corner. The hand-off constraints of the derivative refer their
port delays to the register of its own netlist nearest the mean arrival (``aisd.func.sdc`` of its
views).

The derivative's base closes at +0.431 ns of setup and +0.051 ns (fast corner) of hold in sign-off (``rel7``), and
its flight adds one cell and keeps +0.431 ns of setup and +0.031 ns of hold at the
flight's 0.06 ns uncertainty. The derivative draws 42.68 mW on the workload (goal 47.0 mW).
The views of both revisions were built and checked in ``rel7`` (``make views check-views
CONFIG=aisd_2e``), and every check passed.
