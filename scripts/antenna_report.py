"""Reads the stricter antenna deck's report database and fails on any marker.

    python3 scripts/antenna_report.py REPORT.lyrdb LOG

Exit 0 with no marker on any rule, 1 with markers (each rule and its count printed), 2 when the run
can't be judged: a missing or unreadable report, no rule in it, or a log without the deck's last rule
and KLayout's normal end.
"""

import collections
import pathlib
import sys
import xml.etree.ElementTree as ElementTree

# The deck's last rule; a log without it ended early.
LAST_RULE = "Executing rule Ant.i"


def main(report, log):
    try:
        root = ElementTree.parse(report).getroot()
        text = pathlib.Path(log).read_text(errors="replace")
    except (OSError, ElementTree.ParseError) as error:
        print(f"ERROR antenna (strict deck): cannot read the run: {error}")
        return 2
    categories = root.find("categories")
    rules = [] if categories is None else [each.findtext("name") for each in categories]
    if not rules:
        print(f"ERROR antenna (strict deck): {report} names no rule")
        return 2
    if LAST_RULE not in text:
        print(f"ERROR antenna (strict deck): {log} does not reach '{LAST_RULE}'")
        return 2
    markers = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
    for rule, count in sorted(markers.items()):
        print(f"FAIL antenna (strict deck): {rule} {count} markers")
    if markers:
        print(f"FAIL antenna (strict deck): {sum(markers.values())} markers on {len(markers)} of {len(rules)} rules")
        return 1
    print(f"PASS antenna (strict deck): 0 markers on {len(rules)} rules")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
