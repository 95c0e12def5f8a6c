#!/usr/bin/env python3
"""Copy of a DEF without the components whose names start with a pattern, for a check's bad case."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pattern", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"{args.def_path}: no COMPONENTS section")
    entries = re.findall(r"\s*-\s.*?;\n", section.group(2), re.S)
    kept = [entry for entry in entries if not entry.split()[1].replace("\\", "").startswith(args.pattern)]
    removed = len(entries) - len(kept)
    if not removed:
        sys.exit(f"no component starts with {args.pattern}")
    body = f"COMPONENTS {len(kept)} ;\n" + "".join(kept)
    with open(args.out, "w") as out:
        out.write(text[:section.start()] + body + text[section.start(2) + len(section.group(2)):])
    print(f"{args.out}: {removed} components removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
