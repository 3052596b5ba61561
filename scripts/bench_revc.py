#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import ROOT, SRAM_MODEL, Failed, build_cells, read_netlist  # noqa: E402

PARTITIONS = ("fib_bank", "fib_dispatch")
SRAM = "fakeram_256x128"


def read_bench(config, top):
    """The design of a sign-off configuration and its [[extra_bench]] of the given top."""
    with open(os.path.join(ROOT, config), "rb") as file:
        settings = tomllib.load(file)
    for bench in settings.get("extra_bench", []):
        if bench["top"] == top:
            return settings["design"], bench
    raise Failed(f"{config} has no [[extra_bench]] with top {top}")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def package_files(files):
    """RTL files that hold packages only, which the bench imports beside a netlist."""
    found = []
    for path in files:
        text = open(os.path.join(ROOT, path)).read()
        if re.search(r"^\s*package\b", text, re.M) and not re.search(r"^\s*module\b", text, re.M):
            found.append(path)
    return found


def verdict(log, status):
    """pass, fail (the bench printed BENCH FAIL) or a reason why the run gave no verdict."""
    if status == "timeout":
        return "timeout", None
    failure = re.search(r"^BENCH FAIL.*$", log, re.M)
    if failure:
        return "fail", failure.group(0)
    if status != 0:
        return f"crash (status {status})", None
    # verilator closes with its own report lines, each starting with "- "
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
    if "%Error" in log or not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS", None
    return "pass", None


def simulate(binary, plusargs, period_ns, seed, log_path, timeout):
    # random start of every flop and memory word
    command = [binary, f"+verilator+seed+{seed}", "+verilator+rand+reset+2", *plusargs.split(),
               f"+period_ns={period_ns}"]
    start = time.time()
    with open(log_path, "w") as file:
        file.write(shlex.join(command) + "\n")
        file.flush()
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Revision C's bench on the RTL or on the final netlists of fib_top.")
    parser.add_argument("--view", choices=["rtl", "netlist"], default="rtl")
    parser.add_argument("--config", default="signoff/fib_top_revc.toml", help="sign-off configuration with the bench")
    parser.add_argument("--bench-top", default="fib_revc_tb")
    parser.add_argument("--design", help="design description with the RTL (default: the configuration's)")
    parser.add_argument("--netlist", default="build/fib_top_f1100/final.v", help="the top's final netlist")
    parser.add_argument("--bank-netlist", default="build/fib_bank_revc/final.v")
    parser.add_argument("--dispatch-netlist", default="build/fib_dispatch_f1100/final.v")
    parser.add_argument("--cells", default="build/sim/revc/cells", help="work folder of the kit cell models")
    parser.add_argument("--expect-fail", action="append", default=[], metavar="RUN",
                        help="a run (test=NAME) that must end in BENCH FAIL, as on a design without revision C")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start")
    parser.add_argument("--out", help="work folder (default build/sim/revc/VIEW)")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=1800)
    args = parser.parse_args()

    view = args.view
    out = os.path.join(ROOT, args.out or f"build/sim/revc/{view}")
    os.makedirs(out, exist_ok=True)
    try:
        design_path, bench = read_bench(args.config, args.bench_top)
        design_path = args.design or design_path
        with open(os.path.join(ROOT, design_path)) as file:
            design = json.load(file)
        runs = {run_name(plusargs): plusargs for plusargs in bench["plusargs"]}
        unknown = sorted(set(args.expect_fail) - set(runs))
        if unknown:
            raise Failed(f"no run {', '.join(unknown)} in the bench, which has {', '.join(runs)}")

        netlists = [args.netlist, args.bank_netlist, args.dispatch_netlist] if view == "netlist" else []
        absent = [path for path in [*design["files"], *bench["files"], SRAM_MODEL, *netlists]
                  if not os.path.exists(os.path.join(ROOT, path))]
        if absent:
            raise Failed("missing " + ", ".join(absent))

        # the RTL holds kit cells too (clock gate, port select), so both views take the kit models
        cells, cell_names = build_cells(os.path.join(ROOT, args.cells), "verilator")
        if view == "netlist":
            masters = set()
            for path in netlists:
                netlist = read_netlist(os.path.join(ROOT, path))
                masters |= netlist["masters"]
                modified = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(os.path.join(ROOT, path))))
                print(f"bench_revc: {view}: {netlist['module']} from {path} ({modified}), "
                      f"{len(netlist['scan_flops'])} scan flops, {len(netlist['spare_flops'])} spare flops")
            unmodelled = sorted(masters - cell_names - {*PARTITIONS, SRAM})
            if unmodelled:
                raise Failed(f"no kit model for {', '.join(unmodelled)}")
            sources = package_files(design["files"]) + netlists
        else:
            sources = list(design["files"])
            cells = [path for path in cells if path.endswith("_R.v")]

        # kept as modules, the bank is compiled once for its four instances
        control = os.path.join(out, "partitions.vlt")
        with open(control, "w") as file:
            file.write("`verilator_config\n")
            for module in PARTITIONS if view == "netlist" else ():
                file.write(f'no_inline -module "{module}"\n')
        # The bench's runs sit in one initial block of some 800,000 lines of C++, which takes
        # three times as long to compile at -O1 as at -O0. The RTL runs are short either way,
        # while the netlist runs are some 17 times slower at -O0.
        optimize = "-O1" if view == "netlist" else "-O0"
        obj = os.path.join(out, "obj")
        binary = os.path.join(obj, "bench")
        if os.path.exists(binary):
            os.remove(binary)
        command = ["verilator", "--binary", "--timing", "-j", str(args.jobs),
                   "--timescale", bench.get("timescale", "1ns/1ps"),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--x-initial", "unique",
                   "--x-assign", "unique", "-MAKEFLAGS", f"OPT_FAST={optimize} OPT_SLOW=-O0 OPT_GLOBAL={optimize}",
                   "--top-module", bench["top"], "-Mdir", obj, "-o", "bench",
                   control, SRAM_MODEL, *cells, *sources, *bench["files"]]
        start = time.time()
        with open(os.path.join(out, "build.log"), "w") as file:
            file.write(shlex.join(command) + "\n")
            file.flush()
            try:
                status = subprocess.run(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT,
                                        timeout=args.build_timeout).returncode
            except subprocess.TimeoutExpired:
                status = "timeout"
        if status != 0 or not os.path.exists(binary):
            raise Failed(f"verilator build failed ({status}), see {os.path.relpath(out, ROOT)}/build.log")
        print(f"bench_revc: {view}: built {bench['top']} with {design_path} in {time.time() - start:.0f} s")

        period_ns = design["clocks"][0]["period_ns"]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {name: pool.submit(simulate, binary, plusargs, period_ns, args.seed,
                                         os.path.join(out, f"run.{name}.log"), args.run_timeout)
                       for name, plusargs in runs.items()}
        results = {}
        for name, future in futures.items():
            status, seconds = future.result()
            log = open(os.path.join(out, f"run.{name}.log")).read()
            outcome, failure = verdict(log, status)
            results[name] = outcome
            summary = re.search(r"^results \d+.*$", log, re.M)
            detail = failure or (summary.group(0) if summary else f"see {os.path.relpath(out, ROOT)}/run.{name}.log")
            print(f"bench_revc: {view}: {name}: {outcome} in {seconds:.0f} s: {detail}")

        # a run expected to fail must print BENCH FAIL, since a crash or hang proves nothing
        wrong = [name for name, outcome in results.items()
                 if outcome != ("fail" if name in args.expect_fail else "pass")]
        if wrong:
            raise Failed(f"{view}: " + ", ".join(f"{name} {results[name]}" +
                                                 (" where BENCH FAIL was expected" if name in args.expect_fail else "")
                                                 for name in wrong))
        if args.expect_fail:
            print(f"bench_revc: {view}: {', '.join(args.expect_fail)} failed as expected and the other runs passed")
        else:
            print(f"bench_revc: {view}: PASS")
    except Failed as error:
        print(f"bench_revc: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
