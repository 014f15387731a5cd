#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a netlist and check it at the scan outputs."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 5.0
CLOCK_TO_OUTPUT_NS = 0.02
MARGIN_CYCLES = 128


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def cell_models(flow_home, work):
    # run-time copies of the kit's models under the LVT names
    # Specify blocks are dropped and their delayed copies of the inputs become plain assignments, since the
    # simulator can't take the kit's conditional edge paths. Flop and latch outputs get a small delay, so a
    # flop behind a clock gate does not take the value that its neighbour launches on the same edge.
    source = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    models = sorted(source.glob("asap7sc7p5t_*.v"))
    if not models:
        fail(f"no cell models in {source}")
    outputs = []
    for model in models:
        text = model.read_text()
        text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", text)
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        modules = []
        for body in re.split(r"(?=\bmodule\s)", text):
            match = re.match(r"module\s+(\w+)", body)
            if match:
                delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", body)))
                assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
                body = re.sub(r"\bendmodule\b", assigns + "endmodule", body, count=1)
                sequential = re.search(r"\baltos_(dff|latch)", body) and not match.group(1).startswith("ICG")
                if sequential:
                    body = re.sub(r"\bbuf\s*\((QN?),", rf"buf #{CLOCK_TO_OUTPUT_NS} (\1,", body)
            modules.append(body)
        copy = work / model.name
        copy.write_text("".join(modules))
        outputs.append(copy)

    # the SRAM model writes the word as given, and stays quiet on unknown controls
    ram = Path(flow_home) / "platforms/asap7/verilog/fakeram_256x64.v"
    if not ram.exists():
        fail(f"no SRAM model {ram}")
    text = ram.read_text()
    text = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
    text = text.replace("corrupt_mem_on_X_p = 1;", "corrupt_mem_on_X_p = 0;")
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    copy = work / "fakeram_256x64.v"
    copy.write_text("`timescale 1ns/10ps\n" + text)
    outputs.append(copy)
    return outputs


def chain_lengths(order_file):
    lengths = {}
    for line in Path(order_file).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            continue
        chain = int(fields[0])
        lengths[chain] = max(lengths.get(chain, 0), int(fields[1]) + 1)
    if not lengths:
        fail(f"no chains in {order_file}")
    return [lengths[chain] for chain in range(len(lengths))]


def top_inputs(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        fail(f"no module {top} in {netlist}")
    inputs = []
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(1), flags=re.M):
        for name in names.split(","):
            inputs.append((name.strip(), width))
    return inputs


def testbench(path, top, inputs, lengths, seed):
    # clocks, resets and scan ports, everything else held low
    chains = len(lengths)
    cycles = max(lengths) + MARGIN_CYCLES
    generator = random.Random(seed)
    patterns = [generator.getrandbits(cycles) for _ in lengths]
    half = SHIFT_PERIOD_NS / 2
    clocks = {"core_clk", "pix_clk", "lite_clk"}
    resets = {"core_rst_n", "pix_rst_n", "lite_rst_n"}
    connections = []
    for name, width in inputs:
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name in resets:
            connections.append(f".{name}(1'b1)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        else:
            high, low = (int(bound) for bound in width[1:-1].split(":")) if width else (0, 0)
            connections.append(f".{name}({abs(high - low) + 1}'b0)")
    connections.append(".scan_out(scan_out)")

    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_bench;",
        "  reg clock = 1'b0;",
        f"  reg [{chains - 1}:0] scan_in = '0;",
        f"  wire [{chains - 1}:0] scan_out;",
        f"  reg [{cycles - 1}:0] pattern [0:{chains - 1}];",
        f"  integer length [0:{chains - 1}];",
        f"  integer mismatches [0:{chains - 1}];",
        f"  integer checked [0:{chains - 1}];",
        f"  integer first_miss [0:{chains - 1}];",
        "  integer cycle;",
        "  integer chain;",
        "  reg expected;",
        "",
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  initial begin",
    ]
    for chain, (length, pattern) in enumerate(zip(lengths, patterns)):
        lines.append(f"    pattern[{chain}] = {cycles}'h{pattern:x};")
        lines.append(f"    length[{chain}] = {length};")
    lines += [
        f"    for (chain = 0; chain < {chains}; chain = chain + 1) begin",
        "      mismatches[chain] = 0;",
        "      checked[chain] = 0;",
        "      first_miss[chain] = -1;",
        "    end",
        "",
        "    // the pattern arrives after one edge per flop, inverted once per flop",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      for (chain = 0; chain < {chains}; chain = chain + 1)",
        "        scan_in[chain] = pattern[chain][cycle];",
        f"      #{half} clock = 1'b1;",
        f"      #{half / 2};",
        f"      for (chain = 0; chain < {chains}; chain = chain + 1) begin",
        "        if (cycle >= length[chain] - 1) begin",
        "          expected = pattern[chain][cycle - length[chain] + 1] ^ length[chain][0];",
        "          checked[chain] = checked[chain] + 1;",
        "          if (scan_out[chain] !== expected) begin",
        "            mismatches[chain] = mismatches[chain] + 1;",
        "            if (first_miss[chain] < 0)",
        "              first_miss[chain] = cycle;",
        "          end",
        "        end",
        "      end",
        f"      #{half / 2} clock = 1'b0;",
        "      if (cycle % 256 == 255) begin",
        '        $display("shift cycle %0d", cycle + 1);',
        "        $fflush;",
        "      end",
        "    end",
        "",
        f"    for (chain = 0; chain < {chains}; chain = chain + 1)",
        '      $display("chain %0d length %0d checked %0d mismatches %0d first_miss %0d",',
        "               chain, length[chain], checked[chain], mismatches[chain], first_miss[chain]);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched gate-level netlist")
    parser.add_argument("--order", required=True, help="flop order written by the stitching step")
    parser.add_argument("--work", required=True, help="run folder outside the repository")
    parser.add_argument("--top", default="mcr")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not Path(arguments.netlist).exists():
        fail(f"no netlist {arguments.netlist}")
    lengths = chain_lengths(arguments.order)
    models = cell_models(arguments.flow_home, work)
    inputs = top_inputs(arguments.netlist, arguments.top)
    if "scan_in" not in [name for name, _ in inputs]:
        fail("the netlist has no scan_in port")
    bench = work / "scan_shift_bench.v"
    cycles = testbench(bench, arguments.top, inputs, lengths, arguments.seed)
    print(f"chains {len(lengths)}, lengths {min(lengths)} to {max(lengths)}, {cycles} shift cycles")

    # compile and run
    image = work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_bench", str(bench),
                       str(Path(arguments.netlist).resolve())] + [str(model) for model in models]
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail("compilation timed out")
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"compilation failed, see {work / 'compile.log'}")
    log = work / "simulation.log"
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["vvp", "-n", str(image)], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            fail("simulation timed out")
    output = log.read_text()

    # every chain must report, with every checked cycle matching
    reports = re.findall(r"chain (\d+) length (\d+) checked (\d+) mismatches (\d+) first_miss (-?\d+)", output)
    if result.returncode != 0 or len(reports) != len(lengths):
        fail(f"simulation ended without a result for every chain, see {work / 'simulation.log'}")
    failed = 0
    for chain, length, checked, mismatches, first_miss in reports:
        verdict = "pass" if int(mismatches) == 0 and int(checked) >= MARGIN_CYCLES else "FAIL"
        if verdict != "pass":
            failed += 1
        print(f"chain {chain:>2} length {length:>5} inverted {'yes' if int(length) % 2 else 'no ':3} "
              f"checked {checked:>4} mismatches {mismatches:>4} first {first_miss:>5} {verdict}")
    if failed:
        fail(f"{failed} of {len(lengths)} chains")
    print(f"SCAN PASS {len(lengths)} chains, {sum(lengths)} flops")


if __name__ == "__main__":
    main()
