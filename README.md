# aisd: iterative AIS burst decoder

`aisd` decodes AIS bursts for a space AIS receiver. Bursts of up to 256 symbols arrive at one
complex sample per symbol on a 32-bit valid/ready stream; a loader places each burst in one of
three decoder engines, each engine runs an eight-state soft GMSK demodulator and a six-state frame
decoder that exchange extrinsic values for up to six iterations, and every message whose CRC-16
passes leaves on a 32-bit AXI4-Stream. An APB3 port sets the iteration cap and reads the counters.
The block is built on IHP SG13G2 at 134.4 MHz as one hardened level with 15 SRAM macros.

![routed layout](runs/routed.png)

## Targets and measured figures

Two revisions are delivered: the base revision (engineering model), the flow's routed database,
and the flight revision (flight model), a timing ECO on it for hold uncertainty 0.06 ns and a
max transition of 0.8 ns (doc/revisions.rst). **Release 1.0 is commit 22eaa1a** (runs/release-1.rst).
Release 1.1 recovers power and area with the same RTL, function and targets, and adds a goal of
at most 60.0 mW of workload power on both revisions.

**Release 1.1 is commit 25ce0bc**: `signoff run --release` gave SIGNOFF PASS with nothing open
on both configurations (runs `release-base-2` and `release-flight-2`, runs/release-1.1.rst).
Both revisions are signed off. A clean `make signoff` of commit c7658fc, in a checkout beside the locked files with an empty
build folder on 8 threads, rebuilt both revisions in 106 minutes (48 to the base's GDS, 24 for the
flight ECO, 29 of sign-off on both side by side, then the own checks) and gave SIGNOFF PASS on
both configurations, with `--record` (runs `base11-3` and `flight11-2`); the own checks passed on
both. The 1.1 figures below come from those runs; base11-3 repeats the figures of the development
run route-6 and its sign-off base11-2 (runs/runs.rst).

| target | limit | 1.0 base / flight | 1.1 base | 1.1 flight | runs |
|---|---|---|---|---|---|
| setup, `clk` 7.440 ns, slow / typ / fast | WNS >= 0 | func +0.697 / +0.699 ns at slow | func +0.546 / +1.827 / +2.460 ns; shift +4.728 / +5.787 / +6.389 ns | func +0.543 / +1.829 / +2.461 ns; shift +4.728 / +5.787 / +6.389 ns | base11-3, flight11-2 |
| hold, slow / typ / fast | WNS >= 0 at 0.04 ns (base), 0.06 ns (flight) uncertainty | fast func +0.062 / +0.080 ns, shift +0.017 / +0.080 ns | func +0.195 / +0.114 / +0.056 ns; shift +0.195 / +0.114 / +0.056 ns | func +0.175 / +0.094 / +0.036 ns; shift +0.175 / +0.094 / +0.036 ns | base11-3, flight11-2 |
| worst core-net transition, slow | 1.2 ns (base), 0.8 ns (flight) | 1.088 / 0.720 ns | 1.165 ns | 0.787 ns (test-enable pin of a unit clock gate) | `make core-slew` on base11-3, flight11-2 |
| max transition, capacitance, fanout | constraints and Liberty | no pin over | no pin over | no pin over | base11-3, flight11-2 |
| clock slew at register clock pins, typ | 150 ps (sign-off) | pass | pass | pass | base11-3, flight11-2 |
| workload power | <= 60.0 mW (1.1 goal) | 68.48 / 68.53 mW | 58.11 mW | 58.12 mW | base11-3, flight11-2 |
| flight change | <= 4% added or resized, <= 2% moved, of the base's placed cells | 155 / 8 / 5 of 54,975 | n/a | 11 added, 6 resized, 4 moved of 47,870 (the ECO counts 22 added with its 11 antenna diodes: 0.06%, 0.01%) | flight11-2 |
| equivalence to the base, frozen parts | proved, pass | pass | n/a | equiv, frozen logic, ports, pins, outline, clock tree pass | flight11-2 |
| clock wires of the flight | the base's | not held (trunks rerouted) | n/a | all 1,090 clock nets on the base's wires, 0 differing | `make flight` in the clean run |
| bursts per second | >= 58,000 | 60,264 | 60,264 | same RTL | base11-3 |
| last sample to `msg_tlast` | <= 6,600 cycles | 6,439 | 6,439 | same RTL | base11-3 |
| turnaround | <= 6,900 cycles | 6,696 | 6,696 | same RTL | base11-3 |
| outline | 1.5:1, die area <= 3,144,000 um2 (goal) | 2,171.52 x 1,447.74 um, 3,143,800 um2 | 2,137.44 x 1,425.06 um (1.4999), 3,045,980 um2 | same | route-6, base11-3 |
| starting utilization | 52% | 52.12% | 51.89% with shared ties counted once | same floorplan | `make check-floorplan`, route-6 |
| cells | about 30,000 (estimate) | 54,869 routed | 43,559 synthesized, 47,765 routed (47,870 placed with diodes) | 11 slew buffers and 11 antenna diodes added by the ECO | route-6, base11-3 |
| cell area, routed | reported | 801,841 um2 | 729,679 um2 | 730,280 um2 | base11-3, flight11-2 |
| tie cells | shared (1.1) | 5,785 | 880 | same | route-6 |
| insertion delay, skew, slow | <= 3.0 ns, <= 0.6 ns | 1.704, 0.340 ns | 2.102, 0.478 ns | 2.096, 0.472 ns | `make clock-report` |
| macro clock lead, slow | 0.4 to 0.6 ns (plan) | 0.513 to 0.595 ns | 0.482 to 0.605 ns | same tree | `make clock-report` |
| hold buffers | < 10% of cell area | 0.78% / 1.08% | 1.13% (504 cells) | 1.13% (504 cells) | `make hold-share` |
| global route overflow, router violations | 0 | 0, 0 | 0, 0 | 0, 0 | route-6, base11-3, flight11-2 |
| DRC, LVS, antennas | clean | clean | 0 markers, LVS 12 of 12, pass | 0 markers, LVS 12 of 12, pass | base11-3, flight11-2 |
| static IR drop | <= 3% per rail | 0.09% | 0.08% (block share 0.134% at 125 C, grid-2) | 0.08% | base11-3, grid-2 |
| gate simulation, equivalence, RTL match | pass | pass | pass | pass | base11-3, flight11-2 |
| coverage | 90% of lines and branches | 99.6%, 99.1% | 99.6%, 99.1% | same bench | base11-3 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 (28 of 30, 17 of 20 at the release, which leaves out the gating bench) | same RTL | base11-3, release-base-2 |
| scan | nine chains, shift simulated | 8 x 686 on `clk`, 72 on `pclk`, passes | passes on the final netlist | passes on the flight netlist | own checks |

## Release 1.1: what changed and why

Sign-off's per-instance power of the 1.0 base showed the clock network, its buffers and the
flip-flops' clock pins, taking more than half of the 68.48 mW, with nine clock gates, one per
unit (runs/power-1.0.rst). Release 1.1 changes the back end only; the RTL stays frozen at
9623e1e.

- Synthesis puts a clock gate (`sg13g2_slgcp_1`) with `scan_en` as its test enable in front of
  every bank of four or more registers with a load enable: 61 gates over 1,348 registers
  (doc/plan.rst, Clock gating).
- The clock tree is sized from its load: leaves start as `sg13g2_buf_2` and grow until their
  transition meets a target derived from sign-off's 150 ps clock slew at the typical corner; each
  bank gate drives one buffer of the tree's sizes; the branches are balanced with delay stages on
  the placement estimate and again on a global route (doc/plan.rst, Floorplan).
- Cells are sized down where setup keeps 0.3 ns for the flight change, and one tie cell serves up
  to 8 tied pins within 180 um, derived from the kit (doc/plan.rst, Tie cells and Timing).
- The flow repairs the reset ports' removal in shift with a 0.04 ns margin (doc/plan.rst, Timing).
- The flight ECO keeps every clock net on the base's wires (`make check-clock-wires`) and repairs
  hold to its uncertainty plus 0.005 ns, the measured gap to sign-off (runs/eco-clock.rst,
  runs/hold-gap.rst).

The recovered area shrinks the outline, which the flow computes from the 52% starting
utilization. Power by part, 1.0 against 1.1 (`scripts/power_breakdown.py` on sign-off's
per-instance tables, runs/power-1.1.rst):

| part | 1.0 (signoff-3) | 1.1 base (base11-3) |
|---|---|---|
| scan flip-flops (5,560) | 23.56 mW | 19.71 mW |
| SRAM macros (15) | 23.51 mW | 23.50 mW |
| clock tree buffers | 13.83 mW (881, `sg13g2_buf_8` and `_16`) | 7.22 mW (1,018, 771 of them `sg13g2_buf_2`) |
| clock gates | 0.05 mW (9) | 0.14 mW (9 + 61) |
| hold and delay cells | 0.10 mW (384) | 0.15 mW (508) |
| other logic and buffers | 7.44 mW | 7.38 mW |
| **total** | **68.48 mW** | **58.11 mW** |

| measure | predicted before its run | measured |
|---|---|---|
| tree sized from its load | about 8 mW | 6.6 mW in the tree (7.0 mW on route-3, pw-1; the gate buffers and balance stages of route-6 took back 0.4 mW) |
| bank gates from synthesis | 3 to 5 mW at the registers' clock pins | 3.85 mW at the flip-flops, for 0.11 mW in the bank gates |
| sizing down with slack | not predicted | under 0.1 mW |
| shared ties (5,785 to 880) | area only | tie area 41,985 to 6,379 um2, no power |


Runs on the way: runs/route-1.1.rst (route-3 to route-6), runs/power-1.1.rst, runs/eco-clock.rst,
runs/hold-gap.rst, runs/views-1.1.rst, runs/release-1.1.rst; all in runs/runs.rst.

## Open items and weak points

The list of open items is tb/pending, which holds only the locked row `*`. These are not judged by `signoff`, or are judged only in part:

- Mutants 12 (demod A's bit mask held at 1) and 107 (the check's `start` term) survive and are
  argued, not proved, to be invisible at the ports (runs/mutants-3.rst). The clock-gating checks
  that catch three others run as an extra bench on the RTL only, which a release does not count
  (28 of 30 and 17 of 20 by the main bench alone). The bank gates of 1.1 come from synthesis, so
  that bench does not see them; sign-off's equivalence and gate simulation do.
- `equiv` and `rtl` compare the functional mode; shift rests on the scan shift simulation, which
  checks the chains' connection and order, not their timing.
- DRC ran without the density rules; the chip fills (doc/integration.rst).
- One macro leads the registers' mean clock arrival by 0.605 ns at the slow corner, 5 ps over the
  plan's 0.4 to 0.6 ns; `make clock-report` notes it without failing. The read paths pass setup.
- The worst core-net transition is 1.165 ns against 1.2 ns on the base and 0.787 ns against
  0.8 ns on the flight (`make core-slew` on base11-3 and flight11-2, doc/revision_tables.rst); the
  flow's repair keeps a 10% slew margin on its own extraction only, and sign-off's extraction eats
  most of it.
- Timed with the hand-off views, whose parasitics are the flow's extraction, the base's setup is
  +0.322 ns where sign-off reads +0.546 ns (runs/views-1.1.rst).
- The floorplan's 50% band along each macro pin edge is a hard blockage to the detailed placer,
  so the band is empty after placement, in 1.0 and 1.1 alike.
- The tie sharing checks its wire length before legalization (one net grew from 161 to 178 um in a
  trial, limit 180 um), and static timing cannot check tie nets, whose cells have no arcs.
- `scripts/core_slew.tcl` reads the kit's Liberty, whose pin capacitance ranges make it a few
  picoseconds more pessimistic than sign-off.
- The locked size of 60,000 cells does not match the 30,000 estimate of the plan, and the bench's
  backtoback run depends on workload burst 4 failing.

## RTL freeze

The RTL is frozen at commit 9623e1e. A later RTL change needs a reason from a report, a review
or a failing test, and names it in its commit message.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: algorithm, units, memories, schedule, clocking, resets, floorplan |
| doc/interface.rst | ports, sample word, message format, register map, counters |
| doc/design_review.rst | review findings, fixes and the runs that cover them |
| doc/revisions.rst | the base and flight revisions, their timing and the flight's change counts |
| doc/integration.rst | integration notes for the chip: outline, pins, supply, clocks, port budgets, scan, views |
| runs/ | table of runs and records of the runs that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It regenerates the test cases and compares them with the committed ones, runs
`signoff run signoff/aisd.toml --only lock,design,bench,coverage,mutants`, takes the design
through synthesis, floorplan, power grid, placement and scan stitching, checks the placed design
against the floorplan and scan targets, and runs `signoff run --early` on the placed database.

`make signoff` rebuilds both revisions from a clean checkout (48 minutes to the base's GDS and
24 for the flight ECO, on 8 threads, in base11-3), runs every sign-off check on both configurations side by
side (signoff/aisd.toml and signoff/aisd_flight.toml, about 30 minutes, most of it DRC), then the
project's own checks on both. `signoff` is the sign-off; only its SIGNOFF PASS signs a revision
off. The own checks judge what it does not: the scan chains, unknowns after reset, the floorplan,
clock and hold budgets of the plan, and for the flight the grid, macro places and clock tree
topology against the base.

| target | result |
|---|---|
| `make cases` | regenerates tests/cases/ from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow stages, each saving its database under build/aisd/ and rerun when its inputs' content changes |
| `make check-floorplan` | utilization (52%), outline (1.5:1), keep-outs, pin sides, macro orientation, scan flops, routing layers |
| `make clock-report` | insertion delay and register skew of the clock tree, slow and fast corners |
| `make hold-share` | hold cells' share of the cell area (under 10%) |
| `make scan-shift` | shifts a pattern through all nine scan chains on `6_final.v` (Icarus); `SCAN_BREAK=N` breaks chain N in a copy |
| `make xreset` | four-state simulation from reset; no control output may be unknown; `XRESET_BREAK=1` removes a reset in a copy |
| `make own-checks` | the five checks above |
| `make flight` | the flight revision: the timing ECO of eco/ on the base's routed database, into build/aisd_flight/ |
| `make check-frozen` | grid, macro places and clock tree topology of the flight against the base; `FROZEN_BREAK=1` moves a macro in a copy |
| `make check-clock-wires` | every clock net of the flight on the base's wires |
| `make core-slew` | worst core-net transition of a revision at every mode and corner, on a sign-off run's extraction (`CORE_SLEW_CONFIG`, `CORE_SLEW_ODB`, `CORE_SLEW_SIGNOFF`) |
| `make own-checks-flight` | check-frozen, clock-report, hold-share and scan-shift on the flight revision (the four-state run reads the RTL, which both share) |
| `make views`, `make check-views` | hand-off views of each revision under build/views/ and their checks (doc/integration.rst, section Views) |
| `make signoff` | both revisions built, every sign-off check on both, then the own checks on both |
| `make picture PICTURE_STAGE=6_final` | layout picture of a stage |

Each own check was seen to fail on a bad input (runs/route-2.rst). `python3 model/stats.py`
gives the decoder's iteration statistics over random bursts.

Tools needed: `signoff` (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. Keep build/ as a link to a folder outside the checkout.
