#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import tomllib

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
]
SRAM_CORE = KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"


def macro_models(level):
    """Model files of each macro that the level's sign-off configuration gives one."""
    config = tomllib.loads(pathlib.Path(f"signoff/{level}.toml").read_text())
    return {macro["name"]: [os.path.expandvars(path) for path in macro["model"]]
            for macro in config.get("macro", []) if "model" in macro}


def source_file(module, names):
    """The RTL file of a module: rtl/MODULE.sv, or the patched copy of one under another folder."""
    for name in names:
        if name == f"rtl/{module}.sv" or name.endswith(f"/rtl/{module}.sv"):
            return name
    return f"rtl/{module}.sv"


def file_list(design, netlists, bench=None, own_models=None):
    """RTL and bench in the design's order; a netlist takes the place of the file of its module."""
    bench = bench or design["bench"]
    own_models = own_models or {}
    replaced = {source_file(module, design["files"] + bench["files"]): path for module, path in netlists}
    files = [replaced.get(name, name) for name in design["files"]]
    files += [name for name in bench["files"] if name not in design["files"]]
    missing = set(replaced) - set(design["files"]) - set(bench["files"])
    if missing:
        sys.exit(f"sim.py: no file {', '.join(sorted(missing))} among the sources")
    # Models of every kit SRAM that a source names, also those of the other level in a partition's bench
    macros = sorted({name for path in files for name in re.findall(r"\bRM_IHPSG13_\w+", pathlib.Path(path).read_text())})
    models = []
    for name in macros:
        for path in own_models.get(name, [KIT / "sg13g2_sram" / "verilog" / f"{name}.v", SRAM_CORE]):
            if str(path) not in models:
                models.append(str(path))
    return files + models + [str(path) for path in CELL_MODELS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--run", action="append", help="plusargs of one run (default: every run of the design)")
    parser.add_argument("--netlist", action="append", default=[], metavar="MODULE=FILE")
    parser.add_argument("--random-start", type=int, metavar="N",
                        help="registers of the design start at random values drawn from N, not at x")
    parser.add_argument("--bench", nargs="+", metavar="TOP FILE",
                        help="another bench of the same design, such as the reset check: its top and files")
    parser.add_argument("--log-dir", default=None)
    args = parser.parse_args()

    design = json.load(open(f"designs/{args.level}.json"))
    bench = design["bench"]
    if not bench:
        sys.exit(f"sim.py: designs/{args.level}.json has no bench")
    if args.bench:
        if len(args.bench) < 2:
            sys.exit("sim.py: --bench takes the bench's top and at least one file")
        top, *paths = args.bench
        for path in paths:
            if not pathlib.Path(path).is_file():
                sys.exit(f"sim.py: no bench {path}")
        own = [name for name in bench["files"] if name.startswith("rtl/")]
        bench = {**bench, "top": top, "files": own + paths, "plusargs": [""]}
    netlists = [item.split("=", 1) for item in args.netlist]
    log_dir = pathlib.Path(args.log_dir or f"build/{args.level}/sim")
    log_dir.mkdir(parents=True, exist_ok=True)

    options = [f"--timescale={bench.get('timescale', '1ns/1ps')}", "--threads", str(args.threads), "--seed", str(args.seed)]
    for folder in design.get("inc", []) + bench.get("inc", []):
        options.append(f"+incdir+{folder}")
    for name, value in {**design.get("defines", {}), **bench.get("defines", {})}.items():
        options.append(f"+define+{name}={value}")
    # The kit's models carry timing checks that zero-delay runs would trip
    options.append("-nospecify")
    if args.random_start is not None:
        options += [f"--two-state=random:{args.random_start}", "--two-state-module", design["top"]]
    period = design["clocks"][0]["period_ns"]

    with tempfile.NamedTemporaryFile("w", suffix=".f", delete=False) as listing:
        # The project's SRAM models read the package of the design's own bench, so another bench keeps the kit's
        own_models = {} if args.bench else macro_models(args.level)
        listing.write("\n".join(file_list(design, netlists, bench, own_models)) + "\n")
    failed = 0
    for plusargs in args.run or bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",").replace("/", "_") or "default"
        command = ["poppy", "sim", "-f", listing.name, "--top", bench["top"], *options,
                   *plusargs.split(), f"+period_ns={period}"]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        (log_dir / f"{name}.log").write_text(" ".join(command) + "\n" + output)
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        passed = result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" \
            and "BENCH FAIL" not in output
        print(f"{'PASS' if passed else 'FAIL'} {args.level} {name} (exit {result.returncode}, log {log_dir / name}.log)")
        failed += not passed
    os.unlink(listing.name)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
