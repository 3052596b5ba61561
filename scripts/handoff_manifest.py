#!/usr/bin/env python3
"""Manifest of a hand-off folder: each file with the database and source it was written from."""

import argparse
import datetime
import hashlib
import os
import subprocess
from collections import defaultdict

CORNERS = {"slow": "SS, 0.63 V, 100 C", "typ": "TT, 0.70 V, 25 C", "fast": "FF, 0.77 V, 0 C"}

NOTES = """\
Notes
  Times are in ps and capacitances in fF in the Liberty views and the SDC files, as in the
  kit's libraries. The SPEF files are in ns, pF and ohm.
  The kit has one set of extraction rules and no RC corners, so the three SPEF files of a
  level hold the same extraction. They are written per corner to keep the corner setup uniform.
  Each SDC file is one mode, written by the timer from the level's committed constraints on
  the final database with the clocks propagated, so it reads alone with the final netlist.
  Port delays refer to the mean clock arrival of the level's registers (-reference_pin).
  Paths through the SRAMs rest on the SRAM's typical-only Liberty view and are estimates
  at every corner. No Liberty view holds a derate: the views are written with the 5% OCV
  and the SRAM's 10% derate set aside, so the chip applies its own OCV.
  The SRAM (fakeram_256x128) has no layout in the kit and is an empty cell of that name in
  the bank's and the top's GDS, so the chip merges the SRAM's own layout.
  The Liberty views are written without the SDC's driving cells, because the parent level
  drives their clock pins from its own tree. The top's views are written from the flat
  design, this folder's netlists of every level with the parasitics of the view's corner,
  and each is compared with an independent flat timing session of the same files (View
  comparison below). The clock-to-output arcs of fib_top_CORNER.lib give the late arrival
  and those of fib_top_CORNER_early.lib the early arrival, which is otherwise the same view.
  The chip reads the early view for its min analysis (read_liberty -min in OpenSTA,
  set_min_library elsewhere).
"""


def git_commit():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
    return commit + (" (working tree with uncommitted changes)" if dirty.strip() else "")


def describe(level, name, kind, source):
    parts = source.split("+")
    if kind == "copy":
        return parts[0]
    if kind == "extract":
        return f"extracted from {parts[0]} with the kit's extraction rules"
    if kind == "sdc":
        mode = name[len(level) + 1:-len(".sdc")]
        return f"written from {parts[0]}, flow/{level}/{level}.sdc in mode {mode}"
    if kind == "flat":
        corner = name[len(level) + 1:-len(".lib")]
        side = "late"
        if corner.endswith("_early"):
            corner, side = corner[:-len("_early")], "early"
        return f"{side} view, written from the flat design of {parts[0]}, every level's netlist and {corner} parasitics"
    raise SystemExit(f"manifest: unknown kind {kind} of {level}/{name}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("entries", nargs="+", help="level:file:kind:source, kind being path, copy, extract, sdc or flat")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--comparison", action="append", default=[], help="a top view's comparison summary")
    args = parser.parse_args()

    databases = {}
    dies = {}
    files = defaultdict(list)
    checksums = []
    folder = os.path.dirname(args.out)
    for entry in args.entries:
        level, name, kind, source = entry.split(":", 3)
        if name == "database":
            databases[level] = source
        elif name == "die":
            with open(source) as die:
                fields = die.read().split()
            x0, y0, x1, y1 = (float(value) for value in fields[2:6])
            dies[level] = (x1 - x0, y1 - y0)
        else:
            files[level].append((name, describe(level, name, kind, source)))
            line = f"  {level}/{name}  {sha256(os.path.join(folder, level, name))}"
            if kind == "copy":
                line += f"  copy of {source}"
            checksums.append(line)

    stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [f"Lobaye-FIB hand-off views, revision {args.revision}",
             f"Written {stamp} from commit {git_commit()} by make handoff-{args.revision}.",
             "Each level's files are in the folder of its name.", ""]
    for level in files:
        width, height = dies[level]
        lines += [level,
                  f"  database  {databases[level]}",
                  f"  die       {width:.3f} x {height:.3f} um"]
        name_width = max(len(name) for name, _ in files[level]) + 2
        for name, source in sorted(files[level]):
            corner = next((text for key, text in CORNERS.items()
                           if name.endswith(f"_{key}.lib") or name.endswith(f"_{key}_early.lib")), "")
            lines.append(f"  {name:<{name_width}}{source}" + (f" ({corner})" if corner else ""))
        lines.append("")
    lines += ["Checksums (sha256)"] + checksums + [""]
    lines.append("View comparison")
    for path in args.comparison:
        with open(path) as summary:
            text = summary.read().splitlines()
        lines.append(f"  {path}")
        lines += [f"    {line}" for line in text if not line.startswith("FAIL ")]
    lines.append("")
    lines.append(NOTES)
    with open(args.out, "w") as manifest:
        manifest.write("\n".join(lines))


if __name__ == "__main__":
    main()
