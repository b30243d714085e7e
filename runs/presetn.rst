presetn at the edge that starts a clk access: check and runs
============================================================

The fault: the registers of ``aisd_regs`` that decide and feed the load of the request and of
the access word were cleared asynchronously by the ``pclk`` reset status, while the request and
the word, which ``presetn`` does not clear, load at ``pclk`` edges. ``presetn`` falling just
before the edge that starts a ``clk`` access changed their inputs inside that edge's setup
window. The mend (commit fe6eae0) and the specification's words (interface specification and
decoder specification, sections Resets and Crossings) are in the tree; this page records the
runs.

make check-presetn
------------------

``scripts/check_presetn.tcl`` reads a netlist and the slow Liberty views in OpenSTA, times
``presetn`` from a virtual clock with no clock on the clock ports, sets ``test_mode`` and
``scan_en`` to 0, enables the clear and preset arcs of flip-flops, and lists the endpoint of every
path from ``presetn`` (``find_timing_paths -unconstrained``). It fails on any endpoint at a data,
enable or clock-gate input of a flip-flop whose own reset the same assertion does not reach,
other than the sampling register ``interface_run``, and it fails if ``interface_run`` is not
reached (the clear arcs would then not have been traced).

Synthesized netlists of configuration ``aisd`` (``make synth``, 23 s each), on 2026-12-25:

======================================  ======  ==========================================================
Netlist                                 Result  Endpoints
======================================  ======  ==========================================================
RTL of 5bc16b2 (before the mend)        FAIL    152: 61 reset pins, 46 data inputs of registers cleared
                                                with it, 34 output ports, 1 test-mode multiplexer input,
                                                and 10 not allowed: ``u_regs/request_reg/D``,
                                                ``u_regs/clock_gate_2/GATE`` (the access word's bank
                                                gate), ``word_write_reg/D``, ``word_select[2:0]_reg/D``
                                                and ``word_data[3:0]_reg/D``; ``interface_run`` absent
RTL of 9f476fc (mended)                 PASS    7: the two reset pins of ``u_prst_sync``, the data input
                                                of its second stage (cleared with it),
                                                ``u_regs/interface_run_reg/D``, ``apb_pready``,
                                                ``apb_pslverr`` and the test-mode multiplexer input
mended, ``PRESETN_BREAK=1``             FAIL    63, of them 56 not allowed: every interface register's
                                                data input, once ``interface_run``'s 58 loads are moved
                                                onto its input
======================================  ======  ==========================================================

The endpoints that the check rejects on the old netlist are the request flip-flop, the clock gate
of the access word and the word's eight flip-flops: the registers that the fault's description
names, and no others.

On the final netlists, after scan stitching, the check as committed then also rejected the scan
data input of the reset synchronizer's chain neighbour, which the flip-flop does not load while
``scan_en`` is 0; commit 4620685 counts such inputs as scan inputs (runs/release-1.3.rst, section
Release run on the presetn mend).

Runs on the mended RTL before layout
------------------------------------

All on the working tree of fe6eae0 (the RTL of the mend), in the build folder of the session:

- ``signoff run signoff/aisd.toml --only lock,design,bench``: PASS, bench 16 of 16 (67 s), with
  60,264 bursts/s, latency 6,439 and turnaround 6,696 cycles as before; the bench's run
  ``test=clkstop`` reads ID three ``pclk`` periods after ``presetn`` rises and expects one wait
  state. A first version of the mend, which sampled the reset status through two flip-flops and
  kept the settle state, took the interface out of reset two edges later and failed that run
  (``ID read 41495344 after 2 wait states with clk stopped``); it was not committed.
- ``signoff run signoff/aisd.toml --only coverage,mutants``: PASS (lines 99.4%, branches 98.9%;
  survivors 12 and 107, as in release 1.3's runs).
- ``make xreset``: XRESET PASS.
- On the placed database (``make place``, 5_dpl.odb) with a configuration copy that pointed at it
  (not committed): ``crossings`` 8 of 8 and ``structure`` 7 of 7 passed.
- OpenSTA on the synthesized netlist with the shift constraints: the recovery of ``rst_n`` at
  ``u_regs/request_reg/RESET_B`` is timed (12.27 ns of slack), its removal is not (no path: the
  hold false path from ``clk`` to ``pclk``).

Layout and sign-off of all six revisions on the mended RTL: release runs ``rel8`` and ``rel9``
(runs/runs.rst; runs/release-1.3.rst, section Release run on the presetn mend).
