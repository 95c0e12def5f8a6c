#!/usr/bin/env python3
"""Simulator runs of the project's own checks: a scan shift bench on netlists, and activity windows of
the testbench runs."""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from sim import CELL_MODELS, KIT, SRAM_CORE, file_list, macro_models  # noqa: E402

THREADS = os.environ.get("CHECK_SIM_THREADS", "2")


def models_for(paths):
    macros = sorted({name for path in paths for name in re.findall(r"\bRM_IHPSG13_\w+", pathlib.Path(path).read_text())})
    models = [KIT / "sg13g2_sram" / "verilog" / f"{name}.v" for name in macros]
    if macros:
        models.append(SRAM_CORE)
    return [str(path) for path in models + CELL_MODELS]


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    pathlib.Path(log).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(log).write_text(" ".join(command) + "\n" + output)
    return result, output


# SCAN SHIFT
def scan(args):
    for path in args.netlist + [args.bench]:
        if not os.path.isfile(path):
            sys.exit(f"FAIL scan shift: missing {path}")
    files = args.netlist + models_for(args.netlist) + [args.bench]
    with tempfile.NamedTemporaryFile("w", suffix=".f", delete=False) as listing:
        listing.write("\n".join(files) + "\n")
    command = ["poppy", "sim", "-f", listing.name, "--top", args.top, "--timescale=1ns/1ps",
               "--threads", THREADS, "--seed", "1", "-nospecify"]
    result, output = run(command, args.log)
    os.unlink(listing.name)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    for line in lines:
        if line.startswith("SCAN"):
            print(line)
    passed = result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
    print(f"{'PASS' if passed else 'FAIL'} scan shift (exit {result.returncode}, log {args.log})")
    return 0 if passed else 1


# ACTIVITY WINDOWS
def figures(text):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)", text, re.M)}


def activity(args):
    design = json.load(open(f"designs/{args.level}.json"))
    netlists = [item.split("=", 1) for item in args.netlist]
    for _, path in netlists:
        if not os.path.isfile(path):
            sys.exit(f"FAIL activity: missing netlist {path}")
    files = file_list(design, netlists, own_models=macro_models(args.level))
    bench = design["bench"]
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", suffix=".f", delete=False) as listing:
        listing.write("\n".join(files) + "\n")
    options = [f"--timescale={bench.get('timescale', '1ns/1ps')}", "--threads", THREADS, "--seed", "1",
               "-nospecify"]
    period = design["clocks"][0]["period_ns"]
    windows = {}
    failed = 0
    for entry in args.window:
        test, start, end = entry.split(":")
        base = ["poppy", "sim", "-f", listing.name, "--top", bench["top"], *options, f"+test={test}",
                f"+period_ns={period}"]
        # A whole run gives the window's figures, a second run stops at the window's end and writes
        # the activity from its start.
        result, output = run(base, out / f"{test}.log")
        found = figures(result.stdout)
        if start not in found or end not in found:
            print(f"FAIL activity {test}: the run printed no {start} or {end} (exit {result.returncode})")
            failed += 1
            continue
        status = "passed" if result.returncode == 0 and "BENCH PASS" in result.stdout.splitlines()[-1:] else \
            f"failed (exit {result.returncode})"
        saif = out / f"{test}.saif"
        if saif.exists():
            saif.unlink()
        from_ps, to_ps = found[start] * 1000, found[end] * 1000
        result, _ = run(base + ["--activity", str(saif), "--activity-scope", args.scope,
                                "--activity-from", str(from_ps), "-timeout", str(to_ps)],
                        out / f"{test}.window.log")
        text = saif.read_text() if saif.exists() else ""
        duration = re.search(r"\(DURATION (\d+)\)", text)
        if not duration or abs(int(duration.group(1)) - (to_ps - from_ps)) > 1000 * period:
            print(f"FAIL activity {test}: no activity file for {found[start]} to {found[end]} ns in {saif}")
            failed += 1
            continue
        windows[test] = {"from_ns": found[start], "to_ns": found[end], "saif": str(saif), "run": status}
        print(f"activity {test}: {found[start]} to {found[end]} ns, run {status}, {saif}")
    (out / "windows.json").write_text(json.dumps(windows, indent=1) + "\n")
    os.unlink(listing.name)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    shift = commands.add_parser("scan")
    shift.add_argument("--netlist", action="append", required=True)
    shift.add_argument("--bench", required=True)
    shift.add_argument("--top", default="scan_flush_tb")
    shift.add_argument("--log", required=True)
    windows = commands.add_parser("activity")
    windows.add_argument("level")
    windows.add_argument("--netlist", action="append", default=[], metavar="MODULE=FILE")
    windows.add_argument("--window", action="append", required=True, metavar="TEST:FROM_FIGURE:TO_FIGURE")
    windows.add_argument("--scope", default="hacc_tb.dut")
    windows.add_argument("--out", required=True)
    args = parser.parse_args()
    return scan(args) if args.command == "scan" else activity(args)


if __name__ == "__main__":
    sys.exit(main())
