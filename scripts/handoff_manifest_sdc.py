#!/usr/bin/env python3
"""Manifest of a hand-off folder whose constraints were written from other files than
flow/LEVEL/LEVEL.sdc, as for the 1.1 GHz grade (scripts/handoff_manifest.py)."""

import argparse
import os
import sys

import handoff_manifest


def main():
    parser = argparse.ArgumentParser(description=__doc__, add_help=False)
    parser.add_argument("--constraints", action="append", required=True, metavar="LEVEL=FILE",
                        help="the SDC that a level's constraints were written from")
    args, rest = parser.parse_known_args()
    files = {}
    for item in args.constraints:
        level, separator, path = item.partition("=")
        if not separator or not level or not path:
            sys.exit(f"manifest: --constraints {item} is not LEVEL=FILE")
        if not os.path.isfile(path):
            sys.exit(f"manifest: {path} is missing")
        files[level] = path

    release_describe = handoff_manifest.describe

    def describe(level, name, kind, source):
        if kind != "sdc":
            return release_describe(level, name, kind, source)
        if level not in files:
            sys.exit(f"manifest: no constraints given for {level}/{name}")
        mode = name[len(level) + 1:-len(".sdc")]
        return f"written from {source.split('+')[0]}, {files[level]} in mode {mode}"

    # The release's manifest looks describe up when it writes each line, so it is replaced in
    # that module and the rest of the manifest stays the release's.
    handoff_manifest.describe = describe
    sys.argv = [sys.argv[0]] + rest
    handoff_manifest.main()


if __name__ == "__main__":
    main()
