AISD revisions
==============

Two revisions of ``aisd`` are delivered from one RTL (frozen at commit 9623e1e, changed since
only by the derivative's engine count, commit 332c9ff, and by the APB interface's synchronous reset,
commit fe6eae0), with the same outline, pins, power grid, macros, clock tree and function. The base revision goes into the
engineering model and the flight revision into the flight model.

The base revision is the flow's routed database, timed with hold uncertainty 0.04 ns and a max
transition of 1.2 ns (``constraints/aisd.func.sdc`` and ``constraints/aisd.shift.sdc``). The
flight model added two requirements after netlist freeze: hold uncertainty 0.06 ns on every
clock at every corner, and a max transition of 0.8 ns on core nets
(``constraints/aisd_flight.func.sdc`` and ``constraints/aisd_flight.shift.sdc``). The flight
revision meets them by a timing ECO on the base's routed database (``make flight``, scripts in
eco/), which may add or resize at most 4% of the base's cells and move at most 2%, and changes no
logic. ``equiv`` proves its netlist equal to the base's, and the frozen check of sign-off, with
``make check-frozen`` for the grid, the macros and the clock tree's topology, holds the rest.

The ECO keeps every wire of the clock tree as the base has it: it holds each clock net's wires
as fixed shapes while it routes and puts the base's wiring back afterwards, and ``make
check-clock-wires`` compares every clock net's wires with the base's. Hold is repaired to the
flight's uncertainty plus 0.035 ns. The largest gap found between the flow's extraction and
sign-off's at the fast corner was 4.8 ps (runs/hold-gap.rst), and the rest covers the port
budgets' reference register. The budgets count from the register nearest the mean clock arrival,
which the constraints pick from the parasitics loaded when they are read and from every corner
loaded. The ECO's repair sessions read the extraction first and hold all three corners, so they
may pick another register than sign-off, which times one corner at a time. The ECO's last check
(``eco/timing.tcl``, ``eco/check.tcl``) therefore times each mode and corner in a session of its
own, as sign-off does, and fails on any setup, hold, slew or load miss.

Release 1.1 builds both revisions again from the same RTL, with clock gates on the register banks,
a clock tree sized from its load, cells sized down where setup keeps 0.3 ns, and shared tie
cells (AISD decoder specification, sections Clock gating, Tie cells and Floorplan). The flight
revision of 1.1 is a new ECO on the 1.1 base.

Release 1.2 adds a 150 MHz grade (``clk`` at 6.667 ns) with the same RTL, function, outline and
pins, delivered as a base and a flight revision made by the same ECO (AISD integration notes,
section Speed grades). Its constraints are ``constraints/aisd_150*.sdc`` and its sign-off
configurations ``signoff/aisd_150.toml`` and ``signoff/aisd_150_flight.toml``. Release 1.2 also
builds the 134.4 MHz grade again, since the flow now reads the cells' Liberty that sign-off reads,
repairs the test enable trees after placement and keeps ``msg_tready`` to one mux level.

Release 1.3 adds a two-engine derivative of the 134.4 MHz block in its own outline, delivered as a
base and a flight revision made by the same ECO (AISD decoder specification, section Two-engine
derivative). Its constraints are ``constraints/aisd_2e*.sdc`` and its sign-off configurations
``signoff/aisd_2e.toml`` and ``signoff/aisd_2e_flight.toml``. Its flight may add or resize at
most 1,295 cells and move at most 647, 4% and 2% of its base's 32,379. Release 1.3 also builds both
grades again, because synthesis no longer keeps 113 packer cells that drove nothing, and the
bands along the macro pin edges now take the delay cells at the macro inputs. The APB interface's mend
(``presetn`` taken at a ``pclk`` edge) changed every netlist, so all six revisions of release 1.3
were laid out and signed off again in the release run ``rel9``. The antenna diodes at the macro
and input pins changed every layout again: the six revisions of the release are those of the
runs ``rel10`` and ``rel11`` (runs/antenna.rst).

The flight ECO's slew buffers are the cells that it adds on paths that may carry setup. Each is an
``sg13g2_buf_16`` beside the driver of a net over 0.8 ns, and in the release 1.2 flights they
delay their nets by 0.18 to 0.26 ns at the slow corner (20 buffers at 150 MHz, 1 at 134.4 MHz,
runs/grade-150.rst), less what the lighter load saves the driver. A base therefore keeps at
least 0.27 ns of setup at the slow corner for the flight change, the largest of those delays
rounded up. The route repair after detailed routing aims at 0.33 ns, that margin plus the gap of
up to 0.053 ns by which the flow reads port paths better than sign-off. In the release runs
of release 1.2 (``rel4``, and ``rel5`` from an empty build folder with the same figures) the bases
kept +0.482 ns (134.4 MHz) and +0.294 ns (150 MHz) at sign-off, in release 1.3's ``rel9``
+0.486 ns, +0.356 ns and +0.546 ns (derivative), and in ``rel10`` and ``rel11`` +0.611 ns,
+0.334 ns and +0.635 ns; the first
150 MHz base of release 1.2 with the repair at 0.1 ns (``rel3``) kept only +0.173 ns, on
``msg_tready``. A base closed under the margin would rest on the ECO's sizing step: after hold
repair, the ECO sizes cells up whenever the slow corner's setup falls below 0.02 ns, the agreement
between its timing and sign-off's, inside the change budget and without new wires.

The tables are generated from the sign-off reports named in them and the flow's hold report by
``scripts/revision_tables.py``, with the core-net transitions of ``make core-slew``. Setup is
the worst of setup, output setup and recovery, and hold the worst of hold, output hold and
removal. The core-net transition is the worst on any net inside the block at that mode and
corner, against the constraints' max transition. The Liberty column gives the pin nearest its own
Liberty limit, which is a macro input where that limit is below the constraint.

The tables below are those of release 1.3, both grades and the derivative in both revisions,
from the sign-off runs with ``--release`` of ``rel10`` (134.4 MHz and derivative bases) and
``rel11`` (the 150 MHz base and the three flights), each named with its commit. The tables of
release 1.2 and 1.1 are in the history of this file (commits f4f75a5 and 25ce0bc).

.. include:: revision_tables.rst
