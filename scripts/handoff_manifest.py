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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    parser.add_argument("--root", required=True, help="folder that the listed paths are given from")
    parser.add_argument("--repository", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        print(f"FAIL manifest: missing {', '.join(missing)}")
        return 1
    commit = git(args.repository, "rev-parse", "HEAD")
    changed = git(args.repository, "status", "--porcelain", "--untracked-files=no")
    lines = [f"commit {commit}", f"tree {'modified' if changed else 'clean'}",
             "# sha256 bytes path"]
    for path in sorted(args.files):
        lines.append(f"{sha256(path)} {os.path.getsize(path)} {os.path.relpath(path, args.root)}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest {args.output}: {len(args.files)} files at {commit[:10]}"
          + (", with uncommitted changes" if changed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
