#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import ROOT, SRAM_MODEL, KIT_MODELS, Failed, build_cells  # noqa: E402
from spares import is_spare  # noqa: E402

BENCH = "tb/reset/fib_reset_tb.sv"
ORDERS = ["core_first", "ring_first"]
NETLISTS = ["build/fib_top/final.v", "build/fib_bank/final.v", "build/fib_dispatch/final.v"]

# the RTL's clock gates are kit cells
GATE_MODEL = os.path.join(KIT_MODELS, "asap7sc7p5t_SEQ_RVT_TT_220101.v")
SELECT_MODEL = os.path.join(KIT_MODELS, "asap7sc7p5t_AO_RVT_TT_201020.v")


def rtl_sources(design, out, drop_reset):
    """The top's RTL, or a copy in which the first synchronous reset of one file never acts."""
    with open(os.path.join(ROOT, design)) as file:
        files = json.load(file)["files"]
    if not drop_reset:
        return files, None
    if drop_reset not in files:
        raise Failed(f"{drop_reset} is not an RTL file of fib_top")
    copy = os.path.join(out, "rtl")
    os.makedirs(copy, exist_ok=True)
    sources = []
    description = None
    for path in files:
        target = os.path.join(copy, os.path.basename(path))
        shutil.copyfile(os.path.join(ROOT, path), target)
        if path == drop_reset:
            text = open(target).read()
            match = re.search(r"if \(!rst_n\) begin", text)
            if not match:
                raise Failed(f"{path} has no synchronous reset to drop")
            line = text.count("\n", 0, match.start()) + 1
            text = text[:match.start()] + "if (1'b0) begin" + text[match.end():]
            open(target, "w").write(text)
            description = f"{path} line {line}: reset branch never taken"
        sources.append(target)
    return sources, description


REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
REGISTER_INPUTS = {"CLK", "D", "SI", "SE", "RESETN", "SETN"}


def tied_clocks(path):
    """Registers of a netlist whose clock pin sits on a tie cell or a constant. A spare flop
    is built so and stays unknown, which is harmless only while its outputs are open."""
    text = open(os.path.join(ROOT, path)).read()
    ports = {name.strip() for names in re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\])?\s*([^;]+);", text, re.M)
             for name in names.split(",")}
    cells = {}
    pins_on = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            pins_on.setdefault(net, []).append((name, cell, pin))
    ties = {net for net, pins in pins_on.items()
            if any((cell.startswith("TIEHI") and pin == "H") or (cell.startswith("TIELO") and pin == "L")
                   for _, cell, pin in pins)}
    spares = 0
    faults = []
    for name, (cell, pins) in cells.items():
        clock = pins.get("CLK")
        if not REGISTER.match(cell) or clock is None or not (clock in ties or "'b" in clock):
            continue
        if not is_spare(name):
            faults.append(f"{path}: {name.strip()} ({cell}) has a tied clock and is not a spare")
            continue
        spares += 1
        for pin, net in pins.items():
            if pin in REGISTER_INPUTS or not net:
                continue
            if net in ports or len(pins_on[net]) > 1:
                faults.append(f"{path}: spare {name.strip()} drives net {net} from {pin}")
    return spares, faults


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of fib_top in Icarus.")
    parser.add_argument("--view", choices=["rtl", "partitions", "netlist"], default="rtl",
                        help="the RTL, the top's RTL with the partitions' final netlists, or every final netlist")
    parser.add_argument("--design", default="designs/fib_top.json", help="design description that lists the RTL")
    parser.add_argument("--netlist", default=NETLISTS[0], help="the top's final netlist")
    parser.add_argument("--bank-netlist", default=NETLISTS[1])
    parser.add_argument("--dispatch-netlist", default=NETLISTS[2])
    parser.add_argument("--cells", default="build/sim/cells", help="work folder of the kit cell models")
    parser.add_argument("--drop-reset", metavar="RTL_FILE",
                        help="run on a copy of the RTL without the first reset of this file, which must fail")
    parser.add_argument("--out", help="work folder (default build/sim/reset/VIEW)")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    view = args.view
    out = os.path.join(ROOT, args.out or f"build/sim/reset/{view}" + ("_drop" if args.drop_reset else ""))
    os.makedirs(out, exist_ok=True)
    try:
        if args.drop_reset and view != "rtl":
            raise Failed("--drop-reset applies to the RTL")
        partitions = [args.bank_netlist, args.dispatch_netlist]
        netlists = {"rtl": [], "partitions": partitions, "netlist": [args.netlist, *partitions]}[view]
        absent = [path for path in [args.design, *netlists] if not os.path.exists(os.path.join(ROOT, path))]
        if absent:
            raise Failed("missing " + ", ".join(absent))
        sources, description = rtl_sources(args.design, out, args.drop_reset)
        absent = [path for path in sources if not os.path.exists(os.path.join(ROOT, path))]
        if absent and view != "netlist":
            raise Failed(f"missing RTL of {args.design}: " + ", ".join(absent))
        if view == "netlist":
            sources = []
        elif view == "partitions":
            sources = [path for path in sources if os.path.basename(path) not in ("fib_bank.sv", "fib_dispatch.sv")]
        if netlists:
            faults = []
            for path in netlists:
                spares, found = tied_clocks(path)
                faults += found
                if spares:
                    print(f"reset_sim: {view}: {path}: {spares} spare flops with tied clocks and open outputs, "
                          f"left unknown")
            for fault in faults[:10]:
                print(f"reset_sim: {view}: {fault}")
            if faults:
                raise Failed(f"{len(faults)} registers with a tied clock outside the spares, or spares that drive a load")
            cells, _ = build_cells(os.path.join(ROOT, args.cells), "icarus")
            sources = sources + netlists + cells
        else:
            sources = sources + [GATE_MODEL]
            # the grade's port select is a kit AND-OR cell
            if any("AO22x2_ASAP7_75t_R" in open(os.path.join(ROOT, path)).read() for path in sources[:-1]):
                sources.append(SELECT_MODEL)
        if description:
            print(f"reset_sim: bad input, {description}")

        binary = os.path.join(out, "reset_sim.vvp")
        command = ["iverilog", "-g2012", "-s", "fib_reset_tb", "-o", binary, BENCH, SRAM_MODEL, *sources]
        start = time.time()
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        with open(os.path.join(out, "build.log"), "w") as file:
            file.write(result.stdout + result.stderr)
        if result.returncode != 0:
            raise Failed(f"iverilog failed, see {os.path.relpath(out, ROOT)}/build.log")
        print(f"reset_sim: {view}: compiled in {time.time() - start:.0f} s")

        failed = []
        for order in ORDERS:
            log_path = os.path.join(out, f"{order}.log")
            start = time.time()
            with open(log_path, "w") as file:
                try:
                    status = subprocess.run(["vvp", "-n", binary, f"+order={order}"], cwd=ROOT, stdout=file,
                                            stderr=subprocess.STDOUT, timeout=args.timeout).returncode
                except subprocess.TimeoutExpired:
                    status = "timeout"
            seconds = time.time() - start
            log = open(log_path).read()
            for line in re.findall(r"^RESET .*$", log, re.M):
                print(f"reset_sim: {view}: {order}: {line[6:]}")
            good = status == 0 and re.search(r"^RESET PASS order", log, re.M) and "RESET FAIL" not in log
            print(f"reset_sim: {view}: {order}: {'pass' if good else 'FAIL'} in {seconds:.0f} s")
            if not good:
                failed.append(order)

        if description:
            if len(failed) != len(ORDERS):
                raise Failed(f"bad input ({description}) was not caught in {sorted(set(ORDERS) - set(failed))}")
            print("reset_sim: bad input caught")
        elif failed:
            raise Failed(f"{view}: {', '.join(failed)} failed")
        else:
            print(f"reset_sim: {view}: PASS")
    except Failed as error:
        print(f"reset_sim: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
