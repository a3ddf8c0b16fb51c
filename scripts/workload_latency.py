#!/usr/bin/env python3
"""Run the workload at given texel memory latencies and judge its pixel rate."""

import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys

MODELS = ["tb/models/fakeram_256x64.v", "tb/models/kit_cells.sv"]


def parse_run(text):
    latency, _, period = text.partition(":")
    if not latency.isdigit() or not re.fullmatch(r"\d+\.\d+", period):
        raise argparse.ArgumentTypeError(f"a run is LATENCY:PERIOD_NS, not {text}")
    return int(latency), period


def judge(log, latency, period, exit_code, min_rate):
    """One line for the run: FAIL and the first fault found, or its rate."""
    head = f"latency {latency} at {period} ns"
    if exit_code is None:
        return False, f"FAIL {head}: the simulator did not finish in time"
    if exit_code != 0:
        return False, f"FAIL {head}: the simulator ended with exit {exit_code}"

    lines = log.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        return False, f"FAIL {head}: no BENCH line"
    verdict = verdicts[-1]

    # The bench's own rate check counts as a bench error, and only that one may be there.
    rate_errors = [line for line in lines if re.match(r"ERROR .*pixels per 1,000 cycles, below \d+$", line)]
    other_errors = [line for line in lines if line.startswith("ERROR") and line not in rate_errors]
    if other_errors:
        return False, f"FAIL {head}: {other_errors[0]}"
    if verdict != "BENCH PASS" and not re.fullmatch(r"BENCH FAIL: \d+ errors, \d+ frames with mismatches", verdict):
        return False, f"FAIL {head}: {verdict}"
    if not any(f"core_clk {float(period):.3f} ns" in line for line in lines if line.startswith("run ")):
        return False, f"FAIL {head}: the run line does not give core_clk at {period} ns"
    if not any(line.startswith(f"texel memory latency {latency} ") for line in lines):
        return False, f"FAIL {head}: the wrapper did not set the latency"
    summary = re.search(r"^summary: (\d+) frames exact, (\d+) with mismatches, .*, (\d+) bench errors, (\d+) pixel errors$",
                        log, re.MULTILINE)
    if not summary:
        return False, f"FAIL {head}: no summary line"
    exact, mismatched, bench_errors, pixel_errors = (int(value) for value in summary.groups())
    if exact == 0 or mismatched or pixel_errors or bench_errors != len(rate_errors):
        return False, f"FAIL {head}: {verdict}"

    trip = re.search(r"^texel round trip (\d+) to (\d+) cycles over (\d+) bursts, at most (\d+) outstanding", log,
                     re.MULTILINE)
    if not trip:
        return False, f"FAIL {head}: no texel round trip line"
    rate = re.search(r"^FIGURE pixels_per_kcycle (\d+\.\d)$", log, re.MULTILINE)
    if not rate:
        return False, f"FAIL {head}: no pixels_per_kcycle line"

    figure = float(rate.group(1))
    detail = (f"round trip {trip.group(1)} to {trip.group(2)} cycles, {trip.group(3)} bursts, "
              f"at most {trip.group(4)} outstanding")
    if figure < min_rate:
        return False, f"FAIL {head}: {rate.group(1)} pixels per 1,000 cycles, under {min_rate:g} ({detail})"
    if verdict != "BENCH PASS":
        return False, f"FAIL {head}: {verdict}"
    return True, f"pass {head}: {rate.group(1)} pixels per 1,000 cycles ({detail})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, which takes the argument file and plusargs last")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--wrapper", default="tb/rpu_latency_tb.sv")
    parser.add_argument("--run", type=parse_run, action="append", required=True, metavar="LATENCY:PERIOD_NS")
    parser.add_argument("--min-rate", type=float, required=True, help="pixels per 1,000 core cycles")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design = json.loads(pathlib.Path("design.json").read_text())
    args.out.mkdir(parents=True, exist_ok=True)
    files = args.out / "files.f"
    files.write_text("\n".join(args.rtl + MODELS + design["bench"]["files"] + [args.wrapper]) + "\n")

    passed = 0
    for latency, period in args.run:
        log_path = args.out / f"latency_{latency}.log"
        command = shlex.split(args.sim) + [str(files), "+test=workload", f"+latency={latency}", f"+period_ns={period}"]
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
            log, exit_code = result.stdout, result.returncode
        except subprocess.TimeoutExpired as expired:
            log, exit_code = expired.stdout or "", None
            if isinstance(log, bytes):
                log = log.decode(errors="replace")
        except OSError as error:
            print(f"FAIL latency {latency} at {period} ns: the simulator did not start ({error})")
            continue
        log_path.write_text(log)
        good, line = judge(log, latency, period, exit_code, args.min_rate)
        passed += good
        print(line)

    print(f"workload latency: {passed} of {len(args.run)} runs at or above {args.min_rate:g}")
    return 0 if passed == len(args.run) else 1


if __name__ == "__main__":
    sys.exit(main())
