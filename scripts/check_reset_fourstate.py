#!/usr/bin/env python3
import argparse
import os
import re
import subprocess

from check_common import CheckFailure, need_file, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUTS = ("s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "m_axi_arvalid",
           "m_axi_rready", "m_ovl_tvalid", "m_ovl_tlast", "s_req_ready")


def sram_model(work):
    # the kit's model ORs a write into the old word, so a run-time copy writes whole words
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/fakeram_256x64.v")
    with open(need_file(kit)) as handle:
        text = handle.read()
    fixed, count = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
    if count != 1:
        raise CheckFailure(f"{kit}: write statement not found")
    path = os.path.join(work, "fakeram_256x64.v")
    with open(path, "w") as handle:
        handle.write(fixed)
    return path


def kit_cells(work, suffix):
    # the kit ships RVT models only and repeats its primitives in every file
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    kinds = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
    sources = [os.path.join(folder, name) for name in sorted(os.listdir(need_file_folder(folder)))
               if name.startswith("asap7sc7p5t_") and name.split("_")[1] in kinds and name.endswith(".v")]
    if len(sources) != len(kinds):
        raise CheckFailure(f"{folder}: expected one model file of each of {', '.join(kinds)}")
    seen = set()
    blocks = ["`timescale 1ns / 1ps"]
    pattern = re.compile(r"^\s*(primitive|module)\s+(\w+).*?^\s*end\1\b", re.S | re.M)
    for source in sources:
        with open(source) as handle:
            text = re.sub(r"^\s*`timescale.*$", "", handle.read(), flags=re.M)
        for block in pattern.finditer(text):
            name = block.group(2)
            if name not in seen:
                seen.add(name)
                blocks.append(block.group(0).replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
    path = os.path.join(work, f"kit_cells_{suffix}.v")
    with open(path, "w") as handle:
        handle.write("\n\n".join(blocks) + "\n")
    return path


def need_file_folder(folder):
    if not os.path.isdir(folder):
        raise CheckFailure(f"missing folder {folder}")
    return folder


def main():
    parser = argparse.ArgumentParser(description="no control output of mcr unknown after reset")
    parser.add_argument("files", nargs="+", help="sources of mcr, packages first")
    parser.add_argument("--work", default="/tmp/fourstate")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--kit-cells", metavar="SUFFIX",
                        help="for a netlist: the kit's cell models, renamed to this threshold suffix (L, SL)")
    options = parser.parse_args()

    def body():
        work = os.path.abspath(options.work)
        os.makedirs(work, exist_ok=True)
        files = [sram_model(work)]
        if options.kit_cells:
            files.append(kit_cells(work, options.kit_cells))
        else:
            files.append(need_file(os.path.join(ROOT, "tests/checks/icg_model.sv")))
        files += [os.path.abspath(need_file(path)) for path in options.files]
        files.append(need_file(os.path.join(ROOT, "tests/checks/fourstate_tb.sv")))
        file_list = os.path.join(work, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(files) + "\n")
        log_path = os.path.join(work, "sim.log")
        with open(log_path, "w") as log:
            result = subprocess.run([os.path.join(ROOT, "tools/fourstate.sh"), work, file_list, "fourstate_tb",
                                     str(options.timeout), str(options.threads)],
                                    stdout=log, stderr=subprocess.STDOUT)
        with open(log_path) as log:
            lines = log.read().splitlines()
        if result.returncode == 124:
            raise CheckFailure(f"time-out after {options.timeout} s, see {log_path}")
        unknown = {}
        checked = None
        first = {}
        for line in lines:
            found = re.match(r"^FOURSTATE output (\S+) unknown_cycles (\d+) of (\d+)$", line)
            if found:
                unknown[found.group(1)] = int(found.group(2))
                checked = int(found.group(3))
            found = re.match(r"^FOURSTATE unknown (\S+) = (\S+) at (\S+) ns$", line)
            if found:
                first[found.group(1)] = f"{found.group(2)} at {found.group(3)} ns"
        missing = [name for name in OUTPUTS if name not in unknown]
        if missing:
            tail = next((line for line in reversed(lines) if line.strip()), "no output")
            raise CheckFailure(f"no figure for {', '.join(missing[:3])}; simulator status {result.returncode}: "
                               f"{tail[:100]}")
        if not checked:
            raise CheckFailure("no cycle checked")
        passed = (result.returncode == 0 and "FOURSTATE PASS" in lines
                  and not any(unknown.values()))
        rows = [("output", "unknown cycles", "first unknown")]
        rows += [(name, f"{unknown[name]} of {checked}", first.get(name, "-")) for name in OUTPUTS]
        bad = [name for name in OUTPUTS if unknown[name]]
        summary = (f"{len(bad)} of {len(OUTPUTS)} control outputs unknown after reset" if bad
                   else f"{len(OUTPUTS)} control outputs known for {checked} core cycles after reset")
        if result.returncode != 0 and not bad:
            summary += f", simulator status {result.returncode}"
        return passed, summary, rows

    run("reset_fourstate", body, timeout=options.timeout + 60)


if __name__ == "__main__":
    main()
