#!/usr/bin/env python3
"""Flat timing of the linked levels in sta, one session a corner (scripts/flat_timing.tcl)."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spares import SPARE_PREFIX  # noqa: E402

CORNERS = ("SS", "TT", "FF")
SCRIPT = Path(__file__).with_name("flat_timing.tcl")


def level(text):
    module, _, folder = text.partition("=")
    if not module or not folder:
        raise argparse.ArgumentTypeError(f"'{text}' is not MODULE=FOLDER")
    return module, folder


def run_corner(corner, args, levels, sdc, out):
    env = dict(os.environ)
    env.update(
        FLAT_CORNER=corner,
        FLAT_LEVELS=" ".join(f"{module}={folder}" for module, folder in levels),
        FLAT_SDC=sdc,
        FLAT_OUT=str(out),
        FLAT_INSERTION_MAX_PS=str(args.insertion_max_ps),
        FLAT_SKEW_MAX_PS=str(args.skew_max_ps),
        FLAT_UNANNOTATED_MAX=str(args.unannotated_max),
        FLAT_REFERENCE_MAX_PS=str(args.reference_max_ps),
        FLAT_SPARE_PREFIX=SPARE_PREFIX,
    )
    log = out / f"{corner}.log"
    command = [args.sta, "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(SCRIPT)]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            print(f"flat: {corner} FAIL cannot start {args.sta}: {error}", flush=True)
            return f"flat: {corner} FAIL no result"
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("flat: "):
            print(line, flush=True)
    summary = [line for line in lines if line.startswith(f"flat: {corner} setup_ps ")]
    if result.returncode == 0 and summary and summary[-1].endswith(" PASS"):
        return summary[-1]
    if not any(line.startswith(f"flat: {corner} FAIL") for line in lines):
        for line in lines[-15:]:
            print(f"  {line}")
        print(f"flat: {corner} FAIL sta ended with code {result.returncode} and no result, see {log}", flush=True)
    return summary[-1] if summary else f"flat: {corner} FAIL no result"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=level, required=True,
                        help="MODULE=FOLDER: a sign-off run (layout/, parasitics/) or a flow build (final.v, final.spef)")
    parser.add_argument("--partition", type=level, action="append", default=[],
                        help="MODULE=FOLDER for each hardened partition, read into every copy")
    parser.add_argument("--sdc", help="the top's constraints, read in func mode (default flow/TOP/TOP.sdc)")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--out", type=Path, default=Path("build/flat"))
    parser.add_argument("--insertion-max-ps", type=float, default=595.0)
    parser.add_argument("--skew-max-ps", type=float, default=100.0)
    parser.add_argument("--unannotated-max", type=int, default=5)
    parser.add_argument("--reference-max-ps", type=float, default=5.0,
                        help="largest offset of the top's register mean from every register's mean")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    top, top_dir = args.top
    sdc = args.sdc or f"flow/{top}/{top}.sdc"
    if not Path(sdc).is_file():
        print(f"flat: FAIL constraints {sdc} missing")
        return 1

    # The grade keeps the release's module names, so the default names the release's
    # constraints. Where the top's folder is a sign-off run, they must be the ones it read.
    report = Path(top_dir) / "report.json"
    if report.is_file():
        read = sorted(name for name in json.loads(report.read_text()).get("inputs", {}) if name.endswith(".sdc"))
        if read and os.path.normpath(sdc) not in read:
            print(f"flat: FAIL constraints {sdc}, but the sign-off run in {top_dir} read {' '.join(read)}")
            return 1

    args.out.mkdir(parents=True, exist_ok=True)

    results = [run_corner(corner, args, [args.top, *args.partition], sdc, args.out) for corner in args.corners]
    (args.out / "summary.txt").write_text("\n".join(results) + "\n")
    failed = [corner for corner, line in zip(args.corners, results) if not line.endswith(" PASS")]
    if failed:
        print(f"flat: FAIL at {' '.join(failed)}")
        return 1
    print(f"flat: PASS at {' '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
