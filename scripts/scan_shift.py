#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys

PDK = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
CELL_MODEL = os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
PRIMITIVES = os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
SRAM_DIR = os.path.join(PDK, "sg13g2_sram", "verilog")
SRAM_CORE = os.path.join(SRAM_DIR, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
CHAINS = 9
PCLK_CHAIN = 8
COMPILE_LIMIT = 600
RUN_LIMIT = 600


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    summary = {}
    members = {}
    current = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("scan chains:"):
        fail(f"{path}: no title line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            current = None
            continue
        if fields[0] == "chain" and len(fields) == 2 and fields[1].isdigit():
            current = int(fields[1])
            members[current] = []
        elif fields[:2] == ["chain", "clock"]:
            continue
        elif current is None and len(fields) == 6 and fields[0].isdigit() and fields[2].isdigit():
            summary[int(fields[0])] = (fields[1], int(fields[2]))
        elif current is not None and len(fields) == 1:
            members[current].append(fields[0])
        else:
            fail(f"{path} line {number} not understood: {line}")
    for index in range(CHAINS):
        if index not in summary or index not in members:
            fail(f"{path}: chain {index} missing")
        clock, length = summary[index]
        if length != len(members[index]) or length == 0:
            fail(f"{path}: chain {index} lists {len(members[index])} flops against a length of {length}")
        if clock != ("pclk" if index == PCLK_CHAIN else "clk"):
            fail(f"{path}: chain {index} is on {clock}")
    return {index: members[index] for index in range(CHAINS)}


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def break_chain(source, target, flops):
    """Swaps the scan inputs of two neighbouring flops, so the chain loses one flop."""
    with open(source) as handle:
        text = handle.read()
    middle = len(flops) // 2
    found = []
    for name in flops[middle:middle + 2]:
        pattern = re.compile(r"(sg13g2_sdf\w+\s+" + re.escape(verilog_name(name)) + r"\s*\()(.*?)(\);)", re.S)
        match = pattern.search(text)
        if not match:
            fail(f"flop {name} not found in the netlist")
        scan_input = re.search(r"\.SCD\(((?:\\\S+ |[^()\s\\]+)(?:\s*\[\d+\])?)\s*\)", match.group(2))
        if not scan_input:
            fail(f"no scan input on {name}")
        found.append((match, scan_input))
    (first, first_input), (second, second_input) = found
    edits = [(first.start(2) + first_input.start(1), first.start(2) + first_input.end(1), second_input.group(1)),
             (second.start(2) + second_input.start(1), second.start(2) + second_input.end(1), first_input.group(1))]
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"scan shift: scan inputs of {flops[middle]} and {flops[middle + 1]} swapped")


# Copies the cell models with a 10 ps delay on every flop and latch output. With zero-delay models,
# a flop behind a deeper clock tree can sample its neighbour's new output in the same time step.
def delayed_cells(target):
    with open(CELL_MODEL) as handle:
        text = handle.read()
    text, count = re.subn(r"\bbuf \((Q|Q_N), int_fwire_(IQ|IQN)\);", r"buf #0.01 (\1, int_fwire_\2);", text)
    if count < 10:
        fail(f"{CELL_MODEL}: only {count} flop outputs found to delay")
    with open(target, "w") as handle:
        handle.write(text)


BENCH = r"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam CYCLES = @CYCLES@;
  integer chain_length [0:8];

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;
  reg [30:0] lfsr [0:8];
  reg sent [0:8][0:CYCLES-1];
  integer compared [0:8];
  integer mismatches [0:8];
  integer chain;
  integer clk_done = 0;
  integer pclk_done = 0;

  aisd dut (
    .clk(clk),
    .rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_ready(),
    .smp_data(32'd0),
    .msg_tvalid(),
    .msg_tready(1'b0),
    .msg_tdata(),
    .msg_tlast(),
    .pclk(pclk),
    .presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(8'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks, pclk out of phase with clk
  always #20 clk = ~clk;
  initial begin
    #13;
    forever #20 pclk = ~pclk;
  end

  function [30:0] step(input [30:0] value);
    step = {value[29:0], value[30] ^ value[27]};
  endfunction

  task shift(input integer first, input integer last, input integer cycle);
    integer index;
    for (index = first; index <= last; index = index + 1) begin
      lfsr[index] = step(lfsr[index]);
      sent[index][cycle] = lfsr[index][0];
      scan_in[index] = lfsr[index][0];
    end
  endtask

  task compare(input integer first, input integer last, input integer cycle);
    integer index;
    reg expected;
    for (index = first; index <= last; index = index + 1) begin
      if (cycle >= chain_length[index] - 1) begin
        expected = sent[index][cycle - chain_length[index] + 1];
        compared[index] = compared[index] + 1;
        if (scan_out[index] !== expected) begin
          if (mismatches[index] < 3)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", index, cycle, scan_out[index], expected);
          mismatches[index] = mismatches[index] + 1;
        end
      end
    end
  endtask

  initial begin
@LENGTHS@
    for (chain = 0; chain < 9; chain = chain + 1) begin
      lfsr[chain] = 31'h2545f491 ^ (chain * 31'h0123457);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
  end

  // inputs change 10 ns after each rising edge, outputs are sampled just before the change
  initial begin : clk_side
    integer cycle;
    #1;
    shift(0, 7, 0);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      #10;
      compare(0, 7, cycle);
      if (cycle + 1 < CYCLES) shift(0, 7, cycle + 1);
    end
    clk_done = 1;
  end

  initial begin : pclk_side
    integer cycle;
    #1;
    shift(8, 8, 0);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge pclk);
      #10;
      compare(8, 8, cycle);
      if (cycle + 1 < CYCLES) shift(8, 8, cycle + 1);
    end
    pclk_done = 1;
  end

  initial begin
    wait (clk_done && pclk_done);
    for (chain = 0; chain < 9; chain = chain + 1)
      $display("chain %0d length %0d compared %0d mismatches %0d %s", chain, chain_length[chain],
               compared[chain], mismatches[chain],
               (mismatches[chain] == 0 && compared[chain] > 0) ? "PASS" : "FAIL");
    $display("scan shift done");
    $finish;
  end
endmodule
"""


def run(command, limit, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=limit)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {limit} s")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    return result


def main():
    parser = argparse.ArgumentParser(
        description="Shifts a pseudo-random pattern through every scan chain of the gate-level netlist "
                    "and checks that each scan_out returns its scan_in pattern one chain length later.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                        help="swap the scan inputs of two neighbouring flops in the middle of CHAIN, in a copy "
                             "of the netlist, to see the check fail on that chain")
    options = parser.parse_args()

    for path in (options.netlist, CELL_MODEL, PRIMITIVES, SRAM_CORE):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not found")

    # Icarus before version 13 leaves the delayed signals of the models' timing checks undriven, so
    # every flop stays unknown.
    version = subprocess.run(["iverilog", "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True).stdout
    found = re.search(r"Icarus Verilog version (\d+)\.", version)
    if not found or int(found.group(1)) < 13:
        fail(f"needs Icarus Verilog 13 or later, found: {version.splitlines()[0] if version else 'nothing'}")

    chains = read_chains(options.chains)
    lengths = {index: len(flops) for index, flops in chains.items()}
    if options.broken is not None and options.broken not in chains:
        fail(f"no chain {options.broken}")

    os.makedirs(options.work, exist_ok=True)
    netlist = options.netlist
    if options.broken is not None:
        netlist = os.path.join(options.work, "broken.v")
        break_chain(options.netlist, netlist, chains[options.broken])

    with open(netlist) as handle:
        masters = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", handle.read(), re.M)))
    macro_models = [os.path.join(SRAM_DIR, master + ".v") for master in masters]
    for path in macro_models:
        if not os.path.isfile(path):
            fail(f"missing macro model {path}")

    cells = os.path.join(options.work, "cells_delayed.v")
    delayed_cells(cells)
    bench = os.path.join(options.work, "scan_shift_tb.v")
    cycles = 2 * max(lengths.values()) + 16
    with open(bench, "w") as handle:
        handle.write(BENCH.replace("@CYCLES@", str(cycles))
                     .replace("@LENGTHS@", "\n".join(f"    chain_length[{index}] = {lengths[index]};" for index in range(CHAINS))))

    image = os.path.join(options.work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "scan_shift_tb",
               bench, netlist, cells, PRIMITIVES, SRAM_CORE, *macro_models]
    result = run(command, COMPILE_LIMIT, os.path.join(options.work, "compile.log"))
    if result.returncode:
        print(result.stdout[-3000:])
        fail("iverilog failed")

    result = run(["vvp", "-n", image], RUN_LIMIT, os.path.join(options.work, "run.log"))
    report = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"chain (\d+) length (\d+) compared (\d+) mismatches (\d+) (PASS|FAIL)", line)
        if match:
            report[int(match.group(1))] = match.groups()[1:]
        elif line.startswith("chain "):
            print(line)
    if result.returncode or "scan shift done" not in result.stdout:
        print(result.stdout[-3000:])
        fail("simulation did not finish")

    print(f"{'chain':>5} {'length':>7} {'compared':>9} {'mismatches':>11}  result")
    failed = 0
    for index in range(CHAINS):
        if index not in report:
            fail(f"no result for chain {index}")
        length, compared, mismatches, verdict = report[index]
        if int(length) != lengths[index]:
            fail(f"chain {index} simulated with length {length}")
        print(f"{index:>5} {length:>7} {compared:>9} {mismatches:>11}  {verdict}")
        failed += verdict != "PASS"
    if failed:
        fail(f"{failed} of {CHAINS} chains")
    print(f"scan shift: PASS, {CHAINS} chains, {cycles} cycles")


if __name__ == "__main__":
    main()
