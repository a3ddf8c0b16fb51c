#!/usr/bin/env python3
"""Reset the design from an unknown state in the four-state simulator."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

READS = 3


def fail(label, message):
    print(f"xprop {label}: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--netlist", type=pathlib.Path)
    design.add_argument("--rtl", nargs="+", type=pathlib.Path)
    parser.add_argument("--cells", required=True, nargs="+", type=pathlib.Path, help="cell and macro models")
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--sim", required=True, help="simulator command, which takes the argument file last")
    parser.add_argument("--idle-cycles", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    label = "netlist" if args.netlist else "rtl"
    sources = [args.netlist] if args.netlist else args.rtl
    for path in [*sources, args.bench, *args.cells]:
        if not path.is_file():
            fail(label, f"{path} not found")
    args.out.mkdir(parents=True, exist_ok=True)

    # Only RVT models ship with the kit. An LVT or SLVT cell has the same function as
    # its RVT twin, so the simulated copy of the netlist names the RVT cell instead.
    if args.netlist:
        simulated = args.out / "netlist_rvt.v"
        simulated.write_text(re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", args.netlist.read_text()))
        sources = [simulated]

    files = args.out / "files.f"
    files.write_text("\n".join(map(str, [*args.cells, *sources, args.bench])) + f"\n+idle_cycles={args.idle_cycles}\n")

    # simulation
    log = args.out / "sim.log"
    try:
        result = subprocess.run(shlex.split(args.sim) + [str(files)], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(label, f"simulation did not end within {args.timeout} s")
    except OSError as error:
        fail(label, f"simulator did not start: {error}")
    log.write_text(result.stdout)

    for line in re.findall(r"^xprop: .*$", result.stdout, re.M):
        print(f"xprop {label}: {line[7:]}")
    summary = re.search(r"^xprop: (\d+) core_clk and (\d+) hclk cycles checked after reset, (\d+) unknown "
                        r"control outputs, (\d+) of 3 reads wrong$", result.stdout, re.M)
    reads = re.findall(r"^xprop: read 0x\w+ returned .*: pass$", result.stdout, re.M)
    if result.returncode != 0 or "XPROP PASS" not in result.stdout or not summary:
        tail = "\n".join(result.stdout.splitlines()[-8:])
        fail(label, f"simulation exit {result.returncode}, see {log}\n{tail}")
    start = re.search(r"^xprop: (\d+) of 9 control outputs unknown at the first falling edge$", result.stdout, re.M)
    if not start or int(start.group(1)) == 0:
        fail(label, "the run did not start from unknown state")
    if len(reads) != READS or int(summary.group(1)) < args.idle_cycles or int(summary.group(3)) != 0:
        fail(label, f"summary and read lines in {log} do not add up")
    print(f"xprop {label}: pass")


if __name__ == "__main__":
    main()
