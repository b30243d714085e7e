# aisd: iterative AIS burst decoder

`aisd` decodes AIS bursts for a space AIS receiver. Bursts of up to 256 symbols arrive at one
complex sample per symbol on a 32-bit valid/ready stream; a loader places each burst in one of
three decoder engines, each engine runs an eight-state soft GMSK demodulator and a six-state frame
decoder that exchange extrinsic values for up to six iterations, and every message whose CRC-16
passes leaves on a 32-bit AXI4-Stream. An APB3 port sets the iteration cap and reads the counters.
The block is built on IHP SG13G2 as one hardened level with 15 SRAM macros, in a 134.4 MHz and a
150 MHz speed grade of the same RTL and outline.

![routed layout, 134.4 MHz base of rel4](runs/routed.png)

The 150 MHz base of the same run: runs/routed-150.png.

## Targets and measured figures

The block comes in two speed grades, 134.4 MHz and 150 MHz, with the same RTL, function, outline
and pins, and each grade in two revisions: the base revision (engineering model), the flow's
routed database, and the flight revision (flight model), a timing ECO on it for hold uncertainty
0.06 ns and a max transition of 0.8 ns (doc/revisions.rst, doc/integration.rst section Speed
grades). **Release 1.0 is commit 22eaa1a** (runs/release-1.rst) and **release 1.1 is commit
25ce0bc** (runs/release-1.1.rst), both at 134.4 MHz.

Release 1.2 adds the 150 MHz grade and builds the 134.4 MHz grade again with the corrected flow.
**Both grades are signed off in both revisions**: the release run `rel5` built everything from
a fresh checkout of commit f4f75a5 with an empty build folder, in one `make signoff
SIGNOFF_FLAGS=--record` (2 h 12 min, 8 flow threads per grade, 4 per sign-off run): SIGNOFF PASS
with `--record` on all four configurations and every own check passing on each revision; then
SIGNOFF PASS with `--release` on the same databases, beside the locked files (runs/release-1.2.rst).
`rel5` repeated the run before it, `rel4` (commit 7687e01, which started at detailed routing on
the global-route databases of `rel3`), exactly: the same netlists and routed DEFs byte for byte,
GDS equal object for object, and every sign-off figure the same. The earlier run `rel3` also
passed everywhere, but its 150 MHz base kept only +0.173 ns of setup against the 0.27 ns that the
specification keeps for the flight.

| target | limit | 134.4 MHz base | 134.4 MHz flight | 150 MHz base | 150 MHz flight |
|---|---|---|---|---|---|
| setup, `clk` slow / typ / fast (`func`) | WNS >= 0 (7.440 / 6.667 ns); base keeps 0.27 ns for the flight | +0.482 / +1.868 / +2.461 ns | +0.489 / +1.868 / +2.461 ns | +0.294 / +1.301 / +1.804 ns | +0.294 / +1.301 / +1.805 ns |
| hold, slow / typ / fast (`func`) | WNS >= 0 at 0.04 ns (base), 0.06 ns (flight) | +0.144 / +0.087 / +0.046 ns | +0.124 / +0.067 / +0.026 ns | +0.119 / +0.060 / +0.018 ns | +0.118 / +0.061 / +0.006 ns |
| max transition, capacitance, fanout | constraints and Liberty | no pin over | no pin over | no pin over | no pin over |
| worst core-net transition (`make core-slew`) | 1.2 ns (base), 0.8 ns (flight) | 0.931 ns | 0.743 ns | 1.014 ns | 0.722 ns |
| workload power (sign-off) | <= 60.0 mW (134.4), <= 67.0 mW (150) | 58.16 mW | 58.15 mW | 64.84 mW | 64.84 mW |
| bursts per second | >= 58,000 (134.4), >= 64,800 (150) | 60,264 | same RTL | 67,251 | same RTL |
| last sample to `msg_tlast`, turnaround | <= 6,600, <= 6,900 cycles | 6,439, 6,696 | same RTL | 6,439, 6,696 | same RTL |
| flight change | <= 4% added or resized, <= 2% moved | n/a | 2 added, 2 resized, 2 moved | n/a | 11 added, 0 resized, 0 moved |
| equivalence, frozen parts, clock wires | proved, pass, the base's wires | n/a | pass; 0 of 1,139 clock nets differ | n/a | pass; 0 of 1,157 clock nets differ |
| die, outline | 1.5:1; die <= 3,144,000 / 3,046,000 um2 | 2,137.44 x 1,425.06 um, 3,045,980 um2 | same | same die (set), 3,045,980 um2 | same |
| LEF abstract against the other grade | equal (`make check-abstract`) | reference | same as base | 10 of 10 items equal | same as base |
| starting utilization | 52% (+-1) | 51.93% | same | 51.93% | same |
| cells | about 30,000 (estimate) | 43,703 synthesized, 47,811 placed | 47,813 | 43,703 synthesized, 47,699 placed | 47,710 |
| insertion, register skew, slow (`make clock-report`) | <= 3.0 ns, <= 0.6 ns | 2.109 ns, 0.414 ns | 2.109 ns, 0.414 ns | 2.181 ns, 0.428 ns | 2.182 ns, 0.429 ns |
| macro clock lead, slow | 0.4 to 0.6 ns (plan) | 0.453 to 0.569 ns | same tree | 0.445 to 0.559 ns | 0.444 to 0.559 ns |
| hold buffers | < 10% of cell area | 0.64% (283) | 0.64% (283) | 0.90% (402) | 0.90% (404) |
| DRC, LVS, antennas, routing | clean | 0 DRC, pass | pass | 0 DRC, pass | pass |
| static IR drop | <= 3% per rail | 0.075% | 0.075% | 0.112% | 0.112% |
| gate simulation, equivalence, RTL match, coverage | pass; 90% | pass | pass | pass | pass |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same RTL | 29 of 30, 19 of 20 | same RTL |
| scan shift, four-state reset | nine chains; no unknown | pass, pass | pass | pass, pass | pass |
| sign-off, `--record` / `--release` | SIGNOFF PASS | PASS / PASS (30) | PASS / PASS (31) | PASS / PASS (30) | PASS / PASS (31) |

Runs: the sign-off runs of `rel5` with `--record` and with `--release` at f4f75a5 (runs/runs.rst,
runs/release-1.2.rst, runs/signoff.csv), whose figures equal `rel4`'s at 7687e01; core-net
transitions by `make core-slew` on the `rel5` extractions (doc/revision_tables.rst). Release 1.1
had, at 134.4 MHz, setup +0.546 / +0.543 ns, hold +0.056 / +0.036 ns, worst core-net transition
1.165 / 0.787 ns and 58.11 / 58.12 mW (base / flight, base11-3 and flight11-2).

## Release 1.2: what changed and why

The 1.1 base, timed at 6.667 ns on sign-off's extraction, misses on four endpoints only: a bank
clock gate's enable in the sequencer (-0.227 ns), two packer read controls (-0.163 and -0.057 ns)
and `msg_tready` to `wanted` (-0.063 ns). The soft output (+0.313 ns), the recursions (+0.860 ns)
and the SRAM reads (+0.138 ns) fit, so the grade keeps the RTL, frozen at 9623e1e
(runs/grade-150.rst, doc/plan.rst section Timing).

- **Flow timing equals sign-off's.** The flow and the hand-off views read the kit's cell Liberty
  (revision 0.1.4), whose pins give capacitance as a range; sign-off reads the flow platform's
  copies (0.1.3). On the 1.1 base that made the flow 0.224 ns worse on setup and 23 ps worse on
  hold. With the platform's copies the worst setup and hold agree to the picosecond on the same
  layout; only port paths differ, by up to 52.6 ps, through the reference register that each
  picks with its corners. The flow, the ECO, the views and `make core-slew` now read them.
- **`msg_tready` passes one mux level.** Synthesis had merged the output buffer's select into the
  next-state logic, so the port passed nine gates to `wanted`. It now keeps the packer's two
  prepared next states as nets.
- **Test enable trees are repaired.** Case analysis held `scan_en` and `test_mode`, so every
  repair after placement skipped their trees, which held the worst core-net transitions of 1.1.
  They are released around each repair and slew count, and repaired at placement to 0.5 ns.
- **The 150 MHz grade** (`make CONFIG=aisd_150 ...`, `flow/settings_150.tcl`) sets the 1.1 die
  rather than deriving it, keeps the 1.1 clock tree and bank gates, and does not size cells down
  after the tree. `make check-abstract` compares its LEF abstract with the 134.4 MHz grade's.
- **The flight ECO** sizes cells up for setup after hold repair when the slow corner falls below
  0.02 ns, and its legalization blocks five tracks either side of a cell that lands under a
  clock wire.
- **The flight ECO keeps every cell on a clock net at its base size.** It upsized registers for
  slew in the first 150 MHz flight, which left three clock nets open against the kept clock wires.
  The slew repair may now work around such cells, and any that it resized takes its base size
  back (a dont_touch stopped the repair in `rel3`).
- **The clock tree is trimmed to a skew window.** The rebuilt trees of `rel2` missed the 0.6 ns
  skew (0.610 and 0.671 ns): a gated subtree sat a stage deep, and the global-route estimate read
  one engine's Metal5 branch 0.24 to 0.37 ns early. After the branches are balanced, subtrees whose
  earliest register is more than 0.35 ns before the latest get delay stages; each route round but
  the last measures skew and macro lead on the extracted wires, trims again to 0.45 ns and leads
  the macros again. `rel4` and `rel5`: skew 0.414 / 0.428 ns, macro lead 0.453 to 0.569 / 0.445
  to 0.559 ns.
- **No net is left open by the route rounds.** Clock stages added before the incremental global
  route had no guides, and ten clock nets of each `rel3` base had no wires, which only the
  flights' clock wire check caught. The incremental route now opens first, and routing fails on
  any net with more than one pin and no wires.
- **Slews after routing are judged on extracted wires, 5% inside the limit.** The repair's margin
  acts only on the nets that it changes, so nets that it leaves, and SRAM outputs (64.07 fF on
  `A_DOUT[18]` in `rel2`), are buffered beside their driver. Worst core nets of `rel5`: 0.931
  and 1.014 of 1.2 ns (bases), 0.743 and 0.722 of 0.8 ns (flights).
- **The route repair aims at 0.33 ns of setup**: the 0.27 ns flight margin plus the port paths'
  gap between the flow and sign-off. At 0.1 ns the `rel3` 150 MHz base kept +0.173 ns
  (`msg_tready` to the packer, whose budget is referenced to the register at the mean clock
  arrival, which the trims moved later); `rel4` and `rel5` keep +0.294 ns.
- **Stage hashes cannot be empty.** A quote in a settings comment emptied a stage's hash in the
  shell without an error; the stamp rule now fails on it.
- **`make clock-report` fails** when a macro's clock lead leaves the planned 0.4 to 0.6 ns. Read
  with sign-off's Liberty, the 1.1 tree leads by 0.471 to 0.594 ns; the 0.605 ns of 1.1 came
  from the kit's Liberty.

Power at 150 MHz is 64.84 mW against the 67.0 mW goal, 11.5% over the 134.4 MHz grade's
58.16 mW, close to the clock ratio (11.6%). The breakdown by part is in runs/release-1.2.rst.

## Open items and weak points

The list of open items is tb/pending, which holds only the locked row `*`: nothing that `signoff`
judges is open in release 1.2. These are not judged by `signoff`, or are judged only in part:

- `make core-slew` counts apart the cell outputs whose net has no other pin: 40 on the 150 MHz
  base of `rel2` and on every revision of `rel4` and `rel5`, gates whose loads synthesis removed
  but kept the cells (packer `go_` and `stop_` nets). They drive nothing, so they carry no
  transition to judge; they cost area and leakage, and they fail `make check-views` (below).
- Port paths are the one place where the flow's timing and sign-off's still differ: by up to
  52.6 ps on setup and 4.4 ps on hold on the 1.1 base, because the flow, with both corners in one
  session, picks another reference register for the port budgets than sign-off does at one corner.
  The route repair's 0.33 ns setup margin covers that gap on top of the flight margin.
- The last route round repairs nothing: it measures and stops. The 150 MHz base of `rel5` left it
  at +0.294 ns of setup in the flow, under the repair's 0.33 ns aim, though over the 0.27 ns
  flight margin at sign-off (+0.294 ns).
- A port budget is referenced to the register at the mean clock arrival, so every trim that moves
  the mean later takes setup from the input ports and gives it to the outputs; `msg_tready` was the
  150 MHz grade's worst path in `rel3` for that reason (+0.173 ns; +0.373 ns in `rel4`, where the
  soft output is the worst at +0.294 ns).
- The flight ECO cannot upsize a register or a clock buffer, since the clock wires are kept; their
  nets are buffered instead.
- Mutants 12 (demod A's bit mask held at 1) and 107 (the check's `start` term) survive and are
  argued, not proved, to be invisible at the ports (runs/mutants-3.rst). The clock-gating checks
  that catch three others run as an extra bench on the RTL only, which a release does not count
  (28 of 30 and 17 of 20 by the main bench alone). The bank gates come from synthesis, so that
  bench does not see them; sign-off's equivalence and gate simulation do.
- `equiv` and `rtl` compare the functional mode; shift rests on the scan shift simulation, which
  checks the chains' connection and order, not their timing.
- DRC ran without the density rules; the chip fills (doc/integration.rst).
- **`make check-views` fails on all four revisions of `rel5`**, on SPEF coverage at each corner:
  the 40 packer gates above drive nets with no wire, which the SPEF cannot annotate, and the
  check allows that only for the 33 inputs that nothing reads. The other 57 of its 60 checks pass
  on each revision (models within 0.5 ps of the full netlist, hand-off constraints within 1 ps,
  netlists linking, LEF equal to the database's and the same file in all four). Removing the gates
  changes the netlist and needs a new run of both grades; it was not made. The integration notes'
  figures from views (setup and hold with the views) are still those of release 1.1.
- The shift mode's flow-against-sign-off gap and the typical corner's were not measured.
- The floorplan's 50% band along each macro pin edge is a hard blockage to the detailed placer,
  so the band is empty after placement.
- The tie sharing checks its wire length before legalization, and static timing cannot check tie
  nets, whose cells have no arcs.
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

`make signoff` builds both grades side by side from a clean checkout, each base and its flight
ECO on 8 threads, runs every sign-off check on the four configurations side by side
(signoff/aisd.toml, aisd_flight.toml, aisd_150.toml and aisd_150_flight.toml, 4 threads each),
then the project's own checks on each grade and `make check-abstract`; from an empty build folder
it took 2 h 12 min on 15 cores (`rel5`). `signoff run signoff/CONFIG.toml --release` then compares
each configuration with the locked files. `make ... CONFIG=aisd_150` runs any flow, ECO or check
target on the 150 MHz grade (build/aisd_150, build/aisd_150_flight). `signoff` is the sign-off;
only its SIGNOFF PASS signs a revision off. The own checks judge what it does not: the scan chains, unknowns after reset, the floorplan,
clock and hold budgets of the plan, and for the flight the grid, macro places and clock tree
topology against the base.

| target | result |
|---|---|
| `make cases` | regenerates tests/cases/ from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow stages, each saving its database under build/aisd/ and rerun when its inputs' content changes |
| `make check-floorplan` | utilization (52%), outline (1.5:1), keep-outs, pin sides, macro orientation, scan flops, routing layers |
| `make clock-report` | insertion delay, register skew and macro clock lead, slow and fast corners; `MACRO_LEAD="LOW HIGH"` narrows the lead's range |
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
| `make check-abstract` | the 150 MHz grade's LEF abstract against the 134.4 MHz grade's; `ABSTRACT_BREAK=PIN` moves a pin in the candidate |
| `make timing-classes` | setup slack by class on a sign-off run's extraction, with any grade's constraints (`CLASS_SDC`, `CLASS_SIGNOFF`) |
| `make hold-gap` | the flow's slack against sign-off's, endpoint by endpoint (`GAP_SIDE`, `GAP_CORNER`, `GAP_BUILD`) |
| `make signoff` | both grades and both revisions built, every sign-off check on the four configurations, then the own checks |
| `make picture PICTURE_STAGE=6_final` | layout picture of a stage |

Each own check was seen to fail on a bad input (runs/route-2.rst). `python3 model/stats.py`
gives the decoder's iteration statistics over random bursts.

Tools needed: `signoff` (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. Keep build/ as a link to a folder outside the checkout.
