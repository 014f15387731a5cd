#!/usr/bin/env python3
import argparse
import collections
import os
import subprocess
import sys

from check_common import CheckFailure, need_file, run

LIMIT_PS = 30.0


def corner_arrivals(options, corner, parasitics, libraries):
    environment = dict(os.environ)
    environment.update({
        "SKEW_LEFS": " ".join(need_file(path) for path in options.lef),
        "SKEW_LIBS": " ".join(need_file(path) for path in libraries),
        "SKEW_LAYOUT": need_file(options.layout),
        "SKEW_SDC": " ".join(need_file(path) for path in options.sdc),
        "SKEW_PARASITICS": parasitics if parasitics == "estimate" else need_file(parasitics),
        "SKEW_RC": need_file(options.rc_script) if parasitics == "estimate" else "",
        "SKEW_SKIP_PORTS": " ".join(options.skip_ports),
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_skew.tcl")
    log_path = os.path.join(options.work, f"port_skew_{corner}.log")
    os.makedirs(options.work, exist_ok=True)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([options.openroad, "-no_init", "-threads", str(options.threads), "-exit", script],
                                    stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"corner {corner}: time-out after {options.timeout} s, see {log_path}")
    with open(log_path) as log:
        lines = log.read().splitlines()
    errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
    if result.returncode != 0 or errors:
        raise CheckFailure(f"corner {corner}: the timer ended with {result.returncode}: "
                           f"{(errors or lines[-1:] or ['no output'])[0][:100]}")
    if "SKEW done" not in lines:
        raise CheckFailure(f"corner {corner}: report incomplete, see {log_path}")
    clocks = {}
    registers = collections.defaultdict(list)
    unit = None
    for line in lines:
        if not line.startswith("SKEW "):
            continue
        words = line.split(None, 6)
        if words[1] == "unit":
            unit = words[2]
        elif words[1] == "register" and len(words) == 7:
            try:
                early, late = float(words[3]), float(words[4])
            except ValueError:
                raise CheckFailure(f"corner {corner}: no arrival at {words[6]} ({words[3]}, {words[4]})")
            registers[words[2]].append(((early + late) / 2, words[5], words[6]))
        elif words[1] == "clock" and len(words) == 4:
            clocks[words[2]] = int(words[3])
        elif words[1] not in ("port_cells", "done"):
            raise CheckFailure(f"corner {corner}: unparsed line {line[:80]}")
    if unit != "ps":
        raise CheckFailure(f"corner {corner}: time unit {unit}, not ps")
    if not clocks:
        raise CheckFailure(f"corner {corner}: no clock")
    for clock, count in clocks.items():
        if count != len(registers[clock]) or count == 0:
            raise CheckFailure(f"corner {corner}: clock {clock} has {count} registers, {len(registers[clock])} read")
    return registers


def main():
    parser = argparse.ArgumentParser(description="clock arrival at port registers against the clock's mean")
    parser.add_argument("--layout", required=True, help="DEF or ODB")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME PARASITICS LIBERTY",
                        help="corner name, SPEF file or 'estimate' (placement), then its Liberty files")
    parser.add_argument("--rc-script", help="layer RC settings, needed with 'estimate'")
    parser.add_argument("--skip-ports", nargs="*", default=["scan_*", "*_rst_n"],
                        help="ports whose paths are not port paths in this mode")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", default="/tmp/port_skew")
    options = parser.parse_args()

    def body():
        rows = [("corner", "clock", "registers", "insertion min/mean/max ps", "skew ps", "port regs",
                 "worst port reg - mean ps", "worst register")]
        passed = True
        worst_overall = 0.0
        for corner_words in options.corner:
            if len(corner_words) < 3:
                raise CheckFailure("--corner takes a name, the parasitics and at least one Liberty file")
            corner, parasitics, libraries = corner_words[0], corner_words[1], corner_words[2:]
            registers = corner_arrivals(options, corner, parasitics, libraries)
            for clock, entries in sorted(registers.items()):
                arrivals = [arrival for arrival, ports, name in entries]
                mean = sum(arrivals) / len(arrivals)
                on_ports = [(arrival - mean, name) for arrival, ports, name in entries if ports != "-"]
                if on_ports:
                    offset, name = max(on_ports, key=lambda entry: abs(entry[0]))
                    passed &= abs(offset) <= LIMIT_PS
                    worst_overall = max(worst_overall, abs(offset))
                    worst = f"{offset:+.1f}"
                else:
                    name, worst = "-", "none"
                rows.append((corner, clock, len(arrivals), f"{min(arrivals):.1f}/{mean:.1f}/{max(arrivals):.1f}",
                             f"{max(arrivals) - min(arrivals):.1f}", len(on_ports), worst, name))
        if not any(row[5] for row in rows[1:]):
            raise CheckFailure("no register on a port path")
        summary = f"worst port register {worst_overall:.1f} ps from its clock's mean, limit {LIMIT_PS:.0f} ps"
        return passed, summary, rows

    run("port_skew", body, timeout=options.timeout * len(options.corner) + 60)


if __name__ == "__main__":
    main()
