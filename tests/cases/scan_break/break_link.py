#!/usr/bin/env python3
"""Copies a netlist with one link of its first chain broken at the middle flop: the flop's scan
enable is tied low (it captures its functional input while shifting) or its scan input is tied low."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pin", choices=["SCE", "SCD"], required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    tracer = scan_chains.Tracer(scan_chains.parse([args.netlist]), args.top)
    chain = tracer.chains()[0]
    flops = [link for link in chain["links"] if "/" not in link]
    victim = flops[len(flops) // 2]
    text = pathlib.Path(args.netlist).read_text()
    name = re.escape("\\" + victim + " ") if not re.fullmatch(r"\w+", victim) else re.escape(victim)
    statement = re.search(rf"\s{name}\s*\((.*?)\);", text, re.S)
    if not statement:
        sys.exit(f"break_link.py: instance {victim} not found")
    body = statement.group(0)
    broken = re.sub(rf"\.{args.pin}\([^()]*\)", f".{args.pin}(1'b0)", body, count=1)
    if broken == body:
        sys.exit(f"break_link.py: {victim} has no pin {args.pin}")
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text(text[:statement.start()] + broken + text[statement.end():])
    print(f"{args.output}: {args.pin} of {victim} (flop {len(flops) // 2 + 1} of {len(flops)} on "
          f"{chain['input']}) tied low")


if __name__ == "__main__":
    main()
