# aisd: iterative AIS burst decoder

`aisd` decodes AIS bursts for a space AIS receiver. Bursts of up to 256 symbols arrive at one
complex sample per symbol on a 32-bit valid/ready stream; a loader places each burst in one of
three decoder engines, each engine runs an eight-state soft GMSK demodulator and a six-state frame
decoder that exchange extrinsic values for up to six iterations, and every message whose CRC-16
passes leaves on a 32-bit AXI4-Stream. An APB3 port sets the iteration cap and reads the counters.
The block is built on IHP SG13G2 at 134.4 MHz as one hardened level with 15 SRAM macros.

![routed layout](runs/routed.png)

## Targets and measured figures

The block is routed to GDS with scan (run route-2, commit 9623e1e) and signed off: `signoff run
signoff/aisd.toml --record` gave SIGNOFF PASS with every check in both modes and at every
corner (signoff-2, commit a644e35; its figures are in runs/signoff.csv). signoff-1, on the same
build, had flagged only two stale rows of signoff/pending and the empty record. Figures name
their run (runs/runs.rst and runs/route-2.rst) and commit.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, `clk` 7.440 ns | WNS >= 0 | func +0.697 / +1.995 / +2.561 ns (slow / typ / fast); shift +4.407 / +5.584 / +6.255 ns | signoff-1 on route-2, e1712f5 |
| hold | WNS >= 0 | func +0.151 / +0.107 / +0.062 ns; shift +0.152 / +0.074 / +0.017 ns (slow / typ / fast) | signoff-1, e1712f5 |
| bursts per second | >= 58,000 | 60,264 | signoff-1 bench, e1712f5 |
| last sample to `msg_tlast` | <= 6,600 cycles | 6,439 | signoff-1 bench, e1712f5 |
| turnaround | <= 6,900 cycles | 6,696 | signoff-1 bench, e1712f5 |
| outline | 1.5:1 | die 2,171.52 x 1,447.74 um, 1.4999 | route-2, 9623e1e |
| starting utilization | 52% | 52.12% at the floorplan (54.53% routed) | route-2, 9623e1e |
| die area | from 52% utilization | 3,143,800 um2 | route-2, 9623e1e |
| cells | about 30,000 (estimate) | 46,525 synthesized, 54,869 routed, 3 engines | route-2, 9623e1e |
| port budgets, derates, exceptions | as the locked limits | sdc, constrained, exceptions pass | signoff-1, e1712f5 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | route-2, 9623e1e |
| max transition, capacitance, fanout | Liberty and 1.2 ns | no pin over, both modes, every corner | signoff-1, e1712f5 |
| insertion delay, skew | <= 3.0 ns, <= 0.6 ns | 1.704 ns, 0.340 ns (own script, slow); sign-off latency 1.417 ns, skew 0.325 ns | route-2 and signoff-1 |
| macro clock lead | 0.4 to 0.6 ns | 0.513 to 0.595 ns (slow) | route-2, 9623e1e |
| hold buffers | < 10% of cell area | 0.78% (384 cells) | route-2, 9623e1e |
| global route overflow, router violations | 0 | 0, 0 | route-2, 9623e1e |
| DRC, LVS, antennas | clean | 0 markers, 12 of 12, pass | signoff-1, e1712f5 |
| static IR drop | <= 3% per rail | 0.09% | signoff-1, e1712f5 |
| power on the workload | reported | 68.5 mW | signoff-1, e1712f5 |
| gate simulation, equivalence, RTL match | pass | pass, pass, pass (6 of 19,650 points on random cycles) | signoff-1, e1712f5 |
| coverage | 90% of lines and branches | 99.6% lines, 99.1% branches | signoff-1, e1712f5 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | signoff-1, e1712f5 |
| scan | nine chains, shift simulated | 8 x 686 on `clk`, 72 on `pclk`; shift simulation passes on the final netlist | route-2, 9623e1e |

## RTL freeze

The RTL is frozen at commit 9623e1e. A later RTL change needs a reason from a report, a review
or a failing test, and names it in its commit message.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: algorithm, units, memories, schedule, clocking, resets, floorplan |
| doc/interface.rst | ports, sample word, message format, register map, counters |
| doc/design_review.rst | review findings, fixes and the runs that cover them |
| runs/ | table of runs and records of the runs that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It regenerates the test cases and compares them with the committed ones, runs
`signoff run signoff/aisd.toml --only lock,design,bench,coverage,mutants`, takes the design
through synthesis, floorplan, power grid, placement and scan stitching, checks the placed design
against the floorplan and scan targets, and runs `signoff run --early` on the placed database.

`make signoff` rebuilds everything from a clean checkout (about 35 minutes to GDS on 8 threads),
runs every sign-off check (about 25 minutes, most of it DRC), then the project's own checks.
`signoff` is the sign-off; only its SIGNOFF PASS signs the block off. The own checks judge what
it does not: the scan chains, unknowns after reset, and the floorplan, clock and hold budgets of
the plan.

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
| `make signoff` | the whole build, every sign-off check, then the own checks |
| `make picture PICTURE_STAGE=6_final` | layout picture of a stage |

Each own check was seen to fail on a bad input (runs/route-2.rst). `python3 model/stats.py`
gives the decoder's iteration statistics over random bursts.

Tools needed: `signoff` (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. Keep build/ as a link to a folder outside the checkout.
