#!/usr/bin/env python3
"""Writes the hand-off manifest: the commit the views were built from and each file's checksum."""
import argparse
import hashlib
import os
import subprocess
import sys


def git(repository, *words):
    return subprocess.run(["git", "-C", repository, *words], check=True, capture_output=True,
                          text=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare(sums, path):
    """Prints each file as the same as, changed from or not in an earlier manifest."""
    earlier = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and len(words[0]) == 64:
                earlier[words[2]] = words[0]
    if not earlier:
        sys.exit(f"FAIL manifest: no files in {path}")
    counts = {"same": 0, "changed": 0, "new": 0, "gone": 0}
    for name in sorted(set(sums) | set(earlier)):
        state = "new" if name not in earlier else "gone" if name not in sums else \
            "same" if sums[name] == earlier[name] else "changed"
        counts[state] += 1
        print(f"{state.upper()} {name}")
    print(f"against {path}: " + ", ".join(f"{count} {state}" for state, count in counts.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    parser.add_argument("--root", required=True, help="folder that the listed paths are given from")
    parser.add_argument("--repository", required=True)
    parser.add_argument("--release", help="release that the views belong to")
    parser.add_argument("--against", help="manifest of an earlier release, to list the files that changed")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        print(f"FAIL manifest: missing {', '.join(missing)}")
        return 1
    commit = git(args.repository, "rev-parse", "HEAD")
    changed = git(args.repository, "status", "--porcelain", "--untracked-files=no")
    lines = [f"commit {commit}", f"tree {'modified' if changed else 'clean'}"]
    if args.release:
        lines.append(f"release {args.release}")
    lines.append("# sha256 bytes path")
    sums = {}
    for path in sorted(args.files):
        name = os.path.relpath(path, args.root)
        sums[name] = sha256(path)
        lines.append(f"{sums[name]} {os.path.getsize(path)} {name}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.against:
        compare(sums, args.against)
    print(f"manifest {args.output}: {len(args.files)} files at {commit[:10]}"
          + (f", release {args.release}" if args.release else "")
          + (", with uncommitted changes" if changed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
