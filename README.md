# aisd: iterative AIS burst decoder

`aisd` decodes AIS bursts for a space AIS receiver. Bursts of up to 256 symbols arrive at one
complex sample per symbol on a 32-bit valid/ready stream; a loader places each burst in one of
three decoder engines, each engine runs an eight-state soft GMSK demodulator and a six-state frame
decoder that exchange extrinsic values for up to six iterations, and every message whose CRC-16
passes leaves on a 32-bit AXI4-Stream. An APB3 port sets the iteration cap and reads the counters.
The block is built on IHP SG13G2 as one hardened level with 15 SRAM macros, in a 134.4 MHz and a
150 MHz speed grade of the same RTL and outline, and as a two-engine derivative with ten macros.

![routed layout, 134.4 MHz base of rel10](runs/routed.png)

## Targets and measured figures

The block comes in two speed grades, 134.4 MHz and 150 MHz, with the same RTL, function, outline
and pins, and since release 1.3 in a two-engine derivative at 134.4 MHz with ten macros in its own
outline. Each comes in two revisions: the base revision (engineering model), the flow's routed
database, and the flight revision (flight model), a timing ECO on it for hold uncertainty 0.06 ns
and a max transition of 0.8 ns (doc/revisions.rst, doc/integration.rst). **Release 1.0 is commit
22eaa1a**, **release 1.1 is commit 25ce0bc** and **release 1.2 is commit f4f75a5** (runs/).

Release 1.3 was laid out again after the antenna fault of `rel9` (runs/antenna.rst) by the runs
`rel10` and `rel11`, in one build folder, one design per five CPUs (5 flow threads, 4 or 5 a
sign-off run). `rel10` started from an empty folder on a new machine: synthesis to the repaired
tree ran at 92412cd, global and detailed routing at the commits that runs/antenna.rst lists; its
134.4 MHz and derivative bases stand, since no later commit changes their stages' inputs.
`rel11` laid out the 150 MHz base again from its route stage with a fourth route repair round
(commit 2ddd670), and the three flights again with the ECO's port timing mended (commit
fc88e56).

Status at landing:

- The strict antenna check of the GDS (`make check-antenna-gds`) finds no item on any of the six
  revisions: the fault is gone.
- `signoff run --record` and then `--release`, each in a run of its own: SIGNOFF PASS on all six
  configurations, except the derivative flight's `--record` run, which failed only on a stale
  open-items row (below); its `--release` run passed.
- The derivative's flight, which failed sign-off hold in `rel10` (-0.005 ns at the fast corner on
  13 sample input paths), passes: +0.035 ns. The ECO had read the port budgets against another
  reference register than sign-off, because it read the constraints before the extraction; it now
  reads the extraction first, and its last check times each corner alone, as sign-off does
  (runs/antenna.rst, section Release run rel11).
- The 150 MHz base, which in `rel10` missed the plan's macro clock lead (0.620 ns) and kept only
  +0.186 ns of setup, now has a lead of 0.419 to 0.546 ns and +0.334 ns of setup at sign-off.
- The project's own checks pass on all six revisions (`make own-checks` on the 150 MHz base and
  `own-checks-flight` with `check-clock-wires` on the three flights in `rel11`, at fc88e56; on the
  other two bases in `rel10`, at 0a06bd7). `make views check-views` passes on both revisions of
  each design (60 checks a revision, none failing) and `make check-abstract` on 10 of 10 items,
  both in `rel11`.

| target | limit | 134.4 MHz base | 134.4 MHz flight | 150 MHz base | 150 MHz flight | derivative base | derivative flight |
|---|---|---|---|---|---|---|---|
| antenna, strict deck on the GDS (`make check-antenna-gds`) | no ratio over 200 (220 may stand) | 0 items | 0 items | 0 items | 0 items | 0 items | 0 items |
| diodes at macro and input pins (`make check-diodes`) | every pin | 3,388 of 3,388 | 3,388 of 3,388 | 3,388 of 3,388 | 3,388 of 3,388 | 2,298 of 2,298 | 2,298 of 2,298 |
| setup, `clk` slow / typ / fast (`func`) | WNS >= 0 (7.440 / 6.667 ns); base keeps 0.27 ns for the flight | +0.611 / +1.795 / +2.410 ns | +0.593 / +1.795 / +2.410 ns | +0.334 / +1.455 / +1.913 ns | +0.313 / +1.413 / +1.913 ns | +0.635 / +1.773 / +2.384 ns | +0.634 / +1.772 / +2.384 ns |
| hold, slow / typ / fast (`func`); shift, fast | WNS >= 0 at 0.04 ns (base), 0.06 ns (flight) | +0.147 / +0.089 / +0.037 ns; +0.037 ns | +0.161 / +0.097 / +0.035 ns; +0.035 ns | +0.140 / +0.080 / +0.029 ns; +0.022 ns | +0.122 / +0.080 / +0.035 ns; +0.035 ns | +0.045 / +0.028 / +0.011 ns; +0.011 ns | +0.124 / +0.074 / +0.035 ns; +0.035 ns |
| workload power (sign-off) | <= 60.0 mW (134.4), <= 67.0 mW (150), <= 47.0 mW (derivative) | 58.28 mW | 58.29 mW | 64.78 mW | 64.79 mW | 42.73 mW | 42.74 mW |
| bursts per second | >= 58,000, >= 64,800, >= 39,000 | 60,264 | 60,264 | 67,251 | 67,251 | 40,210 | 40,210 |
| last sample to `msg_tlast`, turnaround | <= 6,600, <= 6,900 cycles | 6,439, 6,696 | 6,439, 6,696 | 6,439, 6,696 | 6,439, 6,696 | 6,439, 6,696 | 6,439, 6,696 |
| flight change (sign-off `cells_changed`; ECO's count) | <= 4% added or resized, <= 2% moved | n/a | 56; 79 added, 4 resized, 3 moved | n/a | 42; 67 added, 0 resized, 0 moved | n/a | 51; 55 added, 1 resized, 0 moved |
| die | 1.5:1; <= 3,144,000 / 3,046,000 / 2,110,000 um2 | 2,137.44 x 1,425.06 um | same | same outline | same | 1,757.76 x 1,171.80 um | same |
| starting utilization (`make check-floorplan`) | 52% (+-1) | 51.92% | same | 51.92% | same | 52.15% | same |
| cells (sign-off) | about 30,000 (estimate) | 43,609 synthesized, 51,418 placed | 51,497 placed | 43,609 synthesized, 51,393 placed | 51,460 placed | 29,648 synthesized, 34,826 placed | 34,881 placed |
| insertion, register skew, macro lead, slow (`make clock-report`) | <= 3.0 ns, <= 0.6 ns; lead 0.4 to 0.6 ns (plan) | pass | pass (2.253 ns, 0.415 ns, 0.457 to 0.558 ns) | pass (2.148 ns, 0.446 ns, 0.419 to 0.546 ns) | pass (2.147 ns, 0.445 ns, 0.419 to 0.546 ns) | pass | pass (1.976 ns, 0.440 ns, 0.433 to 0.575 ns) |
| hold buffers (`make hold-share`) | < 10% of cell area | 0.76% (350) | 0.82% (376) | 0.98% (449) | 1.00% (463) | 0.72% (227) | 0.86% (270) |
| static IR drop | <= 3% per rail | 0.095% | 0.095% | 0.106% | 0.105% | 0.078% | 0.078% |
| own checks (floorplan or frozen parts, clock, hold share, scan shift, four-state reset, unloaded cells, presetn, diodes) | pass | pass | pass | pass | pass | pass | pass |
| sign-off, `--record` / `--release` | SIGNOFF PASS | PASS (29) / PASS (30) | PASS (30) / PASS (31) | PASS (29) / PASS (30) | PASS (30) / PASS (31) | PASS (29) / PASS (30) | FAIL (29; only the stale open-item row) / PASS (31) |

Runs: the 134.4 MHz and derivative bases `rel10` (sign-off runs rel10-CONFIG), the 150 MHz base
and the three flights `rel11` (sign-off runs rel11-CONFIG); runs/runs.rst, runs/antenna.rst. The
derivative flight's `--record` run failed only because the open-items list still held its `slack`
row, which no longer failed; the row was then removed and its `--release` run passed.

![routed layout, derivative base of rel10](runs/routed-2e.png)

The 134.4 MHz base of `rel10` and the 150 MHz base of `rel11`: runs/routed.png, runs/routed-150.png.

## Release 1.3: what changed and why

- **Antenna diodes at the SRAM macros and at the input pins** (commits 5de583f to 7398378; AISD
  decoder specification, section Antenna diodes; runs/antenna.rst). The GDS of `rel9` broke the
  kit's antenna rule on one SRAM address net in each revision (ratios 235 to 250 against 200,
  measured with the macros' layouts), which the flow's check had passed, since the macros'
  abstracts give only their pin layer. A diode now stands beside every macro input, every cell
  input that a macro output drives, every input pin that drives a cell and every cell input that
  an input pin drives: 3,388 placed before global routing in each grade and 2,298 in the
  derivative, and more for the pins that later repairs create. `make check-diodes` checks the
  databases, and `make check-antenna-gds` runs a strict copy of the kit's antenna deck on the
  GDS with the macros' layouts. The route repair rounds' setup repair no longer removes buffers
  (commit 7398378). All six revisions were laid out again (`rel10`, `rel11`).
- **Flight ECO times port paths as sign-off does** (commit fc88e56). Its sessions read the
  extraction before the constraints, so that the port budgets refer to the register that
  sign-off picks, and its last check times each mode and corner in a session of its own and fails
  on any setup, hold, slew or load miss. The derivative flight of `rel10` had failed sign-off hold
  by 0.005 ns on sample input paths that the ECO read at +0.035 ns.
- **Four route repair rounds in the 150 MHz grade** (commit 2ddd670), so that a macro lead moved by
  the third round's trim is set again and measured (AISD decoder specification, section Floorplan).
- **The APB interface takes `presetn` at a `pclk` edge** (commit fe6eae0). `presetn` falling just
  before the `pclk` edge that starts a `clk`-domain access could change, inside that edge's setup
  window, what the request and the access word load, and so write into CTRL a value that nobody
  wrote. The interface's registers now take the reset status as a synchronous reset through
  `interface_run`, its sample at each `pclk` edge; `apb_pready` and `apb_pslverr` are gated by
  the reset status itself, so both are low while `presetn` is asserted, with or without `pclk`.
  `make check-presetn` fails on the old netlist and passes on the new one (runs/presetn.rst). All
  six configurations were laid out and signed off again (`rel9`).
- **Route repair rounds in a session of their own** (commit 970fe07): the 150 MHz base's route
  stage ended twice with signal 11 in the first round's incremental global route (`rel8`), and
  passed with the round in a new OpenROAD session.
- **Open nets after routing are routed again** (commit 0517029, stage `6_5_open`): in `rel9` the
  rounds in the new session left band clock trunks open at their taps, which only sign-off's LVS
  and extraction and the flight ECO's open check saw. The stage finds such nets on the extraction
  and routes them again (runs/release-1.3.rst, section Release run on the presetn mend).
- **Two-engine derivative** (`design_2e.json`, `signoff/aisd_2e*.toml`, `flow/settings_2e.tcl`,
  `make ... CONFIG=aisd_2e`). The top takes `NUM_ENGINES` from the design file's define
  `AISD_NUM_ENGINES`; synthesis, the four-state run and the floorplan check take the count from
  the design file of the configuration. The bench's throughput floor follows the engine count
  (58,000 for three, 39,000 for two), its one change. Two stacked slices in a 1,757.76 x 1,171.80
  um die: of two arrangements placed and globally routed, the one with sample and demod A north
  and frame, demod B and extrinsic south had 1.0% shorter wires and 0.13 ns more setup at global
  route (specification, section Two-engine derivative).
- **No cell drives nothing** (H1). Synthesis now drops the packer's keep after mapping, which
  removes 113 cells; the packer was proved equivalent to release 1.2's, and the grades' netlists
  are otherwise unchanged. Scan stitching removes buffers that placement had put on a flop's own
  scan input (2 in the derivative). `make check-unloaded` fails on any such cell.
- **Pin edge bands hold the delay cells** (H2): opened at hold repair, they take the delay cells
  at the macro inputs (23, 29 and 19 in the three designs).
- **Database bytes** (H3): runs/odb-bytes.rst. The difference is OpenROAD's pin-access bookkeeping,
  and changes no wire, timing or sign-off figure.
- **Floorplan scripts** take macro rows from each configuration's settings (J2).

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

The list of open items is tb/pending, which holds only the locked row `*`. These are not judged
by `signoff`, or are judged only in part:

- The synthesized netlists keep 18 read-data flip-flops of each sample macro whose bits the engine
  never reads (3:0, 13:10 and 31:22 of the sample word): 54 in the grades, 36 in the derivative.
  The macro wrapper's hierarchy hides them from synthesis, and scan stitching joins them into the
  chains, so `make check-unloaded` passes on the final databases, which it reads. Run on a
  synthesized netlist (`UNLOADED_SOURCES=build/aisd/1_synth.v`) it counts them and fails.
  Removing them changes the RTL's wrapper and the grades' netlists, and was not done.
- Port paths are the one place where the flow's timing and sign-off's still differ: by up to
  52.6 ps on setup and 4.4 ps on hold on the 1.1 base. The port budgets refer to the register
  nearest the mean clock arrival, which the constraints pick from the parasitics and corners that
  the session holds when they are read. The flow's stages read the constraints before any
  extraction, with both corners loaded, so they may pick another register than sign-off, which
  times one corner at a time on its extraction. The route repair's 0.33 ns setup margin covers
  that gap on top of the flight margin. The flight ECO reads the extraction first since `rel11`,
  and its last check times each corner alone; the base flow was left as it is, since changing it
  means laying out all three bases again.
- The route stage's repair rounds run in an OpenROAD session of their own because the first
  round's incremental global route crashed (signal 11) in the session that had routed (`rel8`,
  150 MHz base); the crash was avoided, not explained. In the new session the rounds cut band
  clock trunks at their taps (`rel9`: one trunk in the derivative's base and one in the 150 MHz
  base), without a router violation or message; why was not found. `6_5_open` routes such nets
  again after the route stage and fails if any stays open, so a cut trunk now costs a stage, not
  a failed sign-off.
- The last route round repairs nothing: it measures and stops, so a base can end under the
  repair's 0.33 ns aim, and a macro lead that the previous round's trim moved stays as it is. The
  150 MHz grade runs four rounds for that reason (rel10 ended at 0.620 ns with three); the number
  of rounds is set by hand, not by convergence.
- A port budget is referenced to the register at the mean clock arrival, so every trim that moves
  the mean later takes setup from the input ports and gives it to the outputs.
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
- The pin edge bands hold the delay cells at the macro inputs since release 1.3, but the flow
  puts only 19 to 29 delay cells there at hold repair, far fewer than the 650 that the plan
  budgeted, so the bands stay under 3% full (runs/release-1.3.rst, section H2).
- `make picture` rebuilds the stages that it reads when the settings that it is given differ
  from those of the folder; run on one arrangement's folder with another's settings, it overwrote
  that folder's placement (runs/release-1.3.rst).
- The databases of two runs at the same commit and thread count can differ in the bytes of
  OpenROAD's pin-access bookkeeping, with equal DEF, netlist, GDS and sign-off figures
  (runs/odb-bytes.rst), so repeated runs are compared by their DEF and netlist.
- The derivative's power goal (47.0 mW) rests on both engines drawing the busiest engine's power;
  the workload keeps the second engine busy for less, and the base draws 42.68 mW.
- The shift mode's flow-against-sign-off gap and the typical corner's were not measured.
- The tie sharing checks its wire length before legalization, and static timing cannot check tie
  nets, whose cells have no arcs.
- The locked size of 60,000 cells does not match the 30,000 estimate of the plan, and the bench's
  backtoback run depends on workload burst 4 failing.

- The antenna check of the GDS with the macros' layouts (`make check-antenna-gds`) is the
  project's own: `signoff`'s antenna check reads the flow's database, where the macros' abstracts
  hide their wiring, and the kit's deck counts a driver or diode on every layer once any metal
  joins it. The strict deck's rule that a ratio up to 220 may stand is the customer's note on that
  deck; no GDS of `rel10` or `rel11` needed it.
- The block's abstract carries no antenna data, so the chip's own antenna check cannot see the
  block's gates behind its input pins or its drivers behind its outputs; the integration notes ask
  for a diode beside each chip gate that an output drives.
- The route stages of `rel10`'s 134.4 MHz base and derivative ran at commit 3906acf; their stamps
  were written again for 7398378, whose one change made no move in them, and the 134.4 MHz base's
  repair rounds session was run again by hand on its third round's database after an edit of the
  running script stopped it (runs/antenna.rst). Release 1.3's layouts come from two runs in one
  build folder (`rel10`, `rel11`); a fresh `make signoff` from an empty folder at the final commit
  was not run.
- The integration notes' slack figures are still those of earlier runs, which they name; they
  were not updated from `rel10` and `rel11`. doc/revision_tables.rst was generated again from the
  `--release` runs of `rel10` and `rel11` with `make core-slew` on their extractions.

## RTL freeze

The RTL is frozen at commit 9623e1e. A later RTL change needs a reason from a report, a review
or a failing test, and names it in its commit message. Two changes since: the top's
`AISD_NUM_ENGINES` define for the two-engine derivative (commit 332c9ff), which leaves the default
of three engines and the grades' netlists as they were, and the APB interface's synchronous
reset (commit fe6eae0), whose reason is a fault: `presetn` falling just before the `pclk` edge
that starts a `clk` access could load an unwritten value into CTRL (runs/presetn.rst).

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
`signoff run signoff/aisd.toml --only lock,design,bench,coverage,mutants` and the derivative's
`signoff run signoff/aisd_2e.toml --only lock,design,bench`, takes the design
through synthesis, floorplan, power grid, placement and scan stitching, checks the placed design
against the floorplan and scan targets, runs `signoff run --early` on the placed database, and
runs `make check-presetn` on the synthesized netlist, and once more on a broken copy, where it
must fail, and runs the GDS antenna check on a macro with a plate on an input, where it must fail.

`make signoff` builds both grades and the derivative side by side from a clean checkout, each
base and its flight ECO on 5 threads (CPUs 0-4, 5-9 and 10-14), runs every sign-off check on the
six configurations (signoff/aisd.toml, aisd_flight.toml, aisd_150.toml, aisd_150_flight.toml,
aisd_2e.toml and aisd_2e_flight.toml, 4 threads each), then the project's own checks and the
views of every revision and `make check-abstract`; from an empty build folder it took
more than the 1 h 41 min of the flows on 15 cores (`rel7`). In `rel9` the three flows took 1 h 37
min to 2 h 41 min to the end of the route stage, side by side, and the twelve sign-off runs, four
at a time beside the flights, the own checks and the views, about 3 h more. `signoff run signoff/CONFIG.toml --release` then compares
each configuration with the locked files. `make ... CONFIG=aisd_150` or `CONFIG=aisd_2e` runs any
flow, ECO or check target on the 150 MHz grade (build/aisd_150, build/aisd_150_flight) or the
derivative (build/aisd_2e, build/aisd_2e_flight). The engine count, sources and defines come from
the design file that the configuration names (`scripts/design_file.py`). `signoff` is the sign-off;
only its SIGNOFF PASS signs a revision off. The own checks judge what it does not: the scan chains, unknowns after reset, the floorplan,
clock and hold budgets of the plan, and for the flight the grid, macro places and clock tree
topology against the base.

| target | result |
|---|---|
| `make cases` | regenerates tests/cases/ from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow stages, each saving its database under build/aisd/ and rerun when its inputs' content changes; `make route` ends with `6_5_open`, which routes again any net open on the extraction |
| `make check-floorplan` | utilization (52%), outline (1.5:1), keep-outs, pin sides, macro orientation and rows, scan flops, routing layers; `FLOORPLAN_BREAK=1` turns a macro upright in memory |
| `make clock-report` | insertion delay, register skew and macro clock lead, slow and fast corners; `MACRO_LEAD="LOW HIGH"` narrows the lead's range |
| `make hold-share` | hold cells' share of the cell area (under 10%) |
| `make scan-shift` | shifts a pattern through all nine scan chains on `6_final.v` (Icarus); `SCAN_BREAK=N` breaks chain N in a copy |
| `make xreset` | four-state simulation from reset; no control output may be unknown; `XRESET_BREAK=1` removes a reset in a copy |
| `make check-unloaded` | cells whose outputs reach no pin or port in the final database (`UNLOADED_SOURCES` for others) |
| `make check-presetn` | no path from `presetn`, through logic or a flip-flop's clear, ends at a data, enable or clock-gate input of a flip-flop that the same assertion does not clear, other than `interface_run` (a scan flip-flop's scan input counts as none, since `scan_en` is held at 0) (`6_final.v`; `PRESETN_NETLIST` for others); `PRESETN_BREAK=1` reconnects the interface to the raw reset status in memory, and `make check-presetn-break` passes only if the check then fails |
| `make check-diodes` | an antenna diode beside every SRAM macro input, every input pin that drives a cell and every cell input that either drives, in `6_final.odb` (`DIODE_ODB` for others); `make check-diodes-break` passes only if the check fails once a diode is removed in memory |
| `make own-checks` | the eight checks above and check-diodes-break |
| `make check-antenna-gds` | antenna ratios of `6_final.gds` with the SRAM macros' layouts, by a strict copy of the kit's antenna deck that scripts/antenna_gds.py writes at run time (a driver or diode counts only from the metal that joins it); over half an hour a revision; a metal ratio up to 220 against the limit of 200 may stand, any other item fails; `make check-antenna-gds-break` (in `make ci`) runs it on a macro with a 200 um Metal2 plate on an input, which must fail; `make antenna-gds-all` runs it on all six revisions |
| `make flight` | the flight revision: the timing ECO of eco/ on the base's routed database, into build/aisd_flight/ |
| `make check-frozen` | grid, macro places and clock tree topology of the flight against the base; `FROZEN_BREAK=1` moves a macro in a copy |
| `make check-clock-wires` | every clock net of the flight on the base's wires |
| `make core-slew` | worst core-net transition of a revision at every mode and corner, on a sign-off run's extraction (`CORE_SLEW_CONFIG`, `CORE_SLEW_ODB`, `CORE_SLEW_SIGNOFF`) |
| `make own-checks-flight` | check-frozen, clock-report, hold-share, scan-shift, check-unloaded, check-presetn and check-diodes on the flight revision (the four-state run reads the RTL, which both share) |
| `make views`, `make check-views` | hand-off views of each revision under build/views/ and their checks (doc/integration.rst, section Views) |
| `make check-abstract` | the 150 MHz grade's LEF abstract against the 134.4 MHz grade's; `ABSTRACT_BREAK=PIN` moves a pin in the candidate |
| `make timing-classes` | setup slack by class on a sign-off run's extraction, with any grade's constraints (`CLASS_SDC`, `CLASS_SIGNOFF`) |
| `make hold-gap` | the flow's slack against sign-off's, endpoint by endpoint (`GAP_SIDE`, `GAP_CORNER`, `GAP_BUILD`) |
| `make signoff` | both grades and the derivative in both revisions built, every sign-off check on the six configurations, then the own checks, the views and the GDS antenna check of all six |
| `make picture PICTURE_STAGE=6_final` | layout picture of a stage |

Each own check was seen to fail on a bad input (runs/route-2.rst; check-presetn: runs/presetn.rst; check-diodes and check-antenna-gds: runs/antenna.rst). `python3 model/stats.py`
gives the decoder's iteration statistics over random bursts.

Tools needed: `signoff` (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog 13, KLayout and its Python module (`$PYTHON_EXE`, or `python3`), Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. Keep build/ as a link to a folder outside the checkout.
