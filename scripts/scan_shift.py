#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares import is_spare  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVORS = ["L", "R", "SL"]
SRAM_MODEL = "tb/models/fakeram_256x128.sv"
CHAIN_CHECKER = "tb/scan/fib_scan_chain.sv"

# shift mode runs both clocks at 100 MHz; ring_clk is offset to keep the domains apart
SHIFT_PERIOD_NS = 10.0
RING_OFFSET_NS = 3.3
MARGIN = 16

# top chains that pass through the partitions: chain -> (instance, partition, partition chain)
TOP_PARTITION_CHAINS = {
    2 * bank + chain: (f"u_bank{bank}", "fib_bank", chain) for bank in range(4) for chain in range(2)
}
TOP_PARTITION_CHAINS.update({8 + chain: ("u_dispatch", "fib_dispatch", chain) for chain in range(2)})

RESET_PORTS = {"rst_n", "core_rst_n", "ring_rst_n"}
CLOCK_PORTS = {"core_clk", "ring_clk"}


class Failed(Exception):
    pass


def verilog_name(name):
    """An OpenROAD instance name as the netlist writes it, escaped where needed."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def read_chains(prefix):
    """Chains of one level from the flow's chain report: order, inversions, scan_out polarity."""
    # the flow writes OpenROAD's escaped names (input_key\[80\]), which JSON does not allow
    with open(prefix + ".json") as file:
        summary = json.loads(re.sub(r'\\([^"\\/bfnrtu])', r"\1", file.read()))["chains"]
    flops = {}
    with open(prefix + ".csv") as file:
        for row in csv.DictReader(file):
            flops.setdefault(int(row["chain"]), []).append(
                (int(row["position"]), row["instance"], row["clock"], int(row["stored_inversion"])))
    chains = {}
    for entry in summary:
        index = entry["index"]
        rows = sorted(flops.get(index, []))
        if [row[0] for row in rows] != list(range(entry["length"])):
            raise Failed(f"{prefix}.csv: chain {index} positions do not run 0 to {entry['length'] - 1}")
        if any(row[2] != entry["clock"] for row in rows):
            raise Failed(f"{prefix}.csv: chain {index} holds flops of another clock than {entry['clock']}")
        chains[index] = {
            "clock": entry["clock"],
            "out_inverted": bool(entry["scan_out_inverted"]),
            "flops": [(row[1].replace("\\", ""), row[3]) for row in rows],
        }
    return chains


def read_netlist(path):
    """Module name, ports, scan flop instances and cell masters of a flat netlist. Spare
    flops are kept apart, since their clock and scan input are tied."""
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise Failed(f"{path}: expected one module, found {len(modules)}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    masters = set()
    scan_flops = set()
    spare_flops = set()
    for master, instance in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if master in ("module", "input", "output", "wire"):
            continue
        masters.add(master)
        if master.startswith("SDFH"):
            (spare_flops if is_spare(instance) else scan_flops).add(instance.lstrip("\\"))
    return {"module": modules[0], "ports": ports, "scan_flops": scan_flops, "spare_flops": spare_flops,
            "masters": masters, "text": text}


def build_cells(directory, simulator):
    """Kit cell models in each Vt flavour, with the scan flop's storage adapted to the
    simulator. Verilator evaluates the kit's flop primitive at once, so a chain would shift
    through several flops at one edge: there the state is held by a non-blocking always
    block. Icarus keeps the primitive and its unknown states, and QN gets 20 ps so that a
    zero-delay clock tree cannot race the shift from one flop into the next."""
    directory = os.path.join(directory, simulator)
    os.makedirs(directory, exist_ok=True)
    storage = r"altos_dff \(int_fwire_IQN, notifier, delayed_CLK, int_fwire_d, xcr_0\);"
    output = r"buf \(QN, int_fwire_IQN\);"
    if simulator == "verilator":
        pattern = storage
        replacement = ("reg int_fwire_IQN_q;\n\talways @(posedge delayed_CLK) int_fwire_IQN_q <= int_fwire_d;\n"
                       "\tassign int_fwire_IQN = int_fwire_IQN_q;")
    else:
        pattern = output
        replacement = "buf #0.02 (QN, int_fwire_IQN);"
    paths = []
    names = set()
    for flavor in FLAVORS:
        path = os.path.join(directory, f"asap7_{flavor}.v")
        parts = []
        changed = 0
        for name in KIT_FILES:
            source = os.path.join(KIT_MODELS, name)
            if not os.path.exists(source):
                raise Failed(f"missing kit model {source}")
            text = open(source).read()
            text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", text)
            text, count = re.subn(r"(module SDFH\w+ [^`]*?)" + pattern, lambda match: match.group(1) + replacement,
                                  text)
            changed += count
            parts.append(text)
        sdfh = sum(len(re.findall(r"^module SDFH", part, re.M)) for part in parts)
        if changed != sdfh or sdfh == 0:
            raise Failed(f"kit models: storage adapted in {changed} of {sdfh} scan flop models")
        text = "".join(parts)
        names.update(re.findall(r"^module\s+(\w+)", text, re.M))
        with open(path, "w") as file:
            file.write(text)
        paths.append(path)
    return paths, names


def break_netlist(netlist, chains, mode, path):
    """A copy of the netlist with one chain damaged: two scan inputs swapped, one scan input
    or scan enable tied low, or the test enable of a clock gate tied low."""
    text = netlist["text"]
    index = min(chains)
    flops = chains[index]["flops"]
    first = flops[len(flops) // 3][0]
    second = flops[2 * len(flops) // 3][0]

    def pin_span(name, pin="SI"):
        found = re.search(r"SDFH\w+\s+" + re.escape(verilog_name(name).rstrip()) + r"\s", text)
        if not found:
            raise Failed(f"{name} not found in the netlist")
        start = found.start()
        end = text.find(");", start)
        match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
        return start + match.start(1), start + match.end(1)

    if mode == "gate":
        found = re.search(r"ICGx\w+\s+(\\\S+|\w+)\s*\([^;]*?\.SE\(([^()]*)\)", text)
        if not found:
            raise Failed("no clock gate in the netlist")
        gate = found.group(1).lstrip("\\")
        spans = [(found.start(2), found.end(2), "1'b0")]
        description = f"test enable of clock gate {gate} tied low"
    elif mode == "swap":
        a_start, a_end = pin_span(first)
        b_start, b_end = pin_span(second)
        a_net = text[a_start:a_end]
        b_net = text[b_start:b_end]
        spans = sorted([(a_start, a_end, b_net), (b_start, b_end, a_net)], reverse=True)
        description = f"chain {index}: scan inputs of {first} and {second} swapped"
    elif mode == "tie":
        spans = [(*pin_span(first), "1'b0")]
        description = f"chain {index}: scan input of {first} tied low"
    else:
        spans = [(*pin_span(first, "SE"), "1'b0")]
        description = f"chain {index}: scan enable of {first} tied low"
    for start, end, net in spans:
        text = text[:start] + net + text[end:]
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as file:
        file.write(text)
    return description


def first_names(unchained, unknown):
    names = [f"{name} on no chain" for name in sorted(unchained)[:3]]
    names += [f"{name} not in the netlist" for name in sorted(unknown)[:3]]
    return f" ({', '.join(names)})" if names else ""


def plan_level(level, netlist_path, chain_prefix, partitions):
    """Chains to check at one level, each with its full instance paths."""
    netlist = read_netlist(netlist_path)
    own = read_chains(chain_prefix)
    netlists = [netlist]
    plans = {}
    for index, chain in own.items():
        plans[index] = dict(chain, paths=[verilog_name(name) for name, _ in chain["flops"]])
    faults = []
    listed = {name for chain in own.values() for name, _ in chain["flops"]}
    if listed != netlist["scan_flops"]:
        faults.append(f"{level}: {len(netlist['scan_flops'] - listed)} scan flops of the netlist are on no chain, "
                      f"{len(listed - netlist['scan_flops'])} chain flops are not in it"
                      + first_names(netlist["scan_flops"] - listed, listed - netlist["scan_flops"]))
    if level == "fib_top":
        for partition, (path, prefix) in partitions.items():
            part_netlist = read_netlist(path)
            part_chains = read_chains(prefix)
            netlists.append(part_netlist)
            listed = {name for chain in part_chains.values() for name, _ in chain["flops"]}
            if listed != part_netlist["scan_flops"]:
                faults.append(f"{partition}: netlist scan flops and chain report differ"
                              + first_names(part_netlist["scan_flops"] - listed, listed - part_netlist["scan_flops"]))
            for index, (instance, name, chain) in TOP_PARTITION_CHAINS.items():
                if name == partition:
                    source = part_chains[chain]
                    plans[index] = dict(source, paths=[f"{instance}.{verilog_name(flop)}" for flop, _ in source["flops"]])
    widths = {name: width for direction, width, name in netlist["ports"]}
    scan_width = int(re.match(r"\[(\d+):0\]", widths.get("scan_in", "[0:0]")).group(1)) + 1
    missing = sorted(set(range(scan_width)) - set(plans))
    if missing:
        faults.append(f"{level}: scan_in bits {missing} have no chain")
    if faults:
        raise Failed("; ".join(faults))
    return netlist, netlists, plans


def write_bench(path, netlist, plans):
    ports = netlist["ports"]
    lines = ["`timescale 1ns/1ps", "", "module fib_scan_tb;", ""]
    lines.append("  logic core_clk = 1'b0;")
    lines.append("  logic ring_clk = 1'b0;")
    lines.append(f"  always #{SHIFT_PERIOD_NS / 2} core_clk = ~core_clk;")
    lines.append(f"  initial begin #{RING_OFFSET_NS}; forever #{SHIFT_PERIOD_NS / 2} ring_clk = ~ring_clk; end")
    lines.append("")
    connections = []
    for direction, width, name in ports:
        if name in CLOCK_PORTS:
            connections.append(f".{name}({name})")
        elif name == "scan_en" or name in RESET_PORTS:
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            lines.append(f"  wire {width} {name};")
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            lines.append(f"  wire {width} {name};")
            connections.append(f".{name}({name})")
    lines.append("")
    lines.append(f"  {netlist['module']} dut (")
    lines.append(",\n".join("    " + connection for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append(f"  logic [{max(plans)}:0] done;")
    longest = 0
    for index in sorted(plans):
        plan = plans[index]
        length = len(plan["flops"])
        longest = max(longest, length)
        polarity = 0
        for position, (_, inversion) in enumerate(plan["flops"]):
            polarity |= (1 - inversion) << position
        clock = "ring_clk" if plan["clock"] == "ring_clk" else "core_clk"
        lines.append("")
        lines.append(f"  wire [{length - 1}:0] chain{index}_state;")
        for position, instance in enumerate(plan["paths"]):
            lines.append(f"  assign chain{index}_state[{position}] = dut.{instance}.QN;")
        lines.append(f"  fib_scan_chain #(.INDEX({index}), .LENGTH({length}), .MARGIN({MARGIN}),")
        lines.append(f"    .POLARITY({length}'h{polarity:x}), .OUT_INVERTED(1'b{int(plan['out_inverted'])}),"
                     f" .SEED(32'h{(0x9e3779b9 * (index + 1)) & 0xffffffff:08x}))")
        lines.append(f"  u_chain{index} (.clk({clock}), .scan_in(scan_in[{index}]), .scan_out(scan_out[{index}]),"
                     f" .state(chain{index}_state), .done(done[{index}]));")
    cycles = 2 * (longest + MARGIN) + 20
    lines.append("")
    lines.append("  initial begin")
    lines.append("    wait (&done);")
    lines.append("    $display(\"SCAN DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    #{cycles * SHIFT_PERIOD_NS};")
    lines.append("    $display(\"SCAN FAIL watchdog: shift did not finish\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as file:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.time() - start


def check_level(args):
    level = args.level
    suffix = "".join(f"_{part}" for part in (args.break_chain, args.simulator if args.simulator != "verilator" else None)
                     if part)
    out = os.path.join(ROOT, args.out or f"build/sim/scan/{level}{suffix}")
    os.makedirs(out, exist_ok=True)
    netlist_path = args.netlist or f"build/{level}/final.v"
    chain_prefix = args.chains or f"build/{level}/final_scan_chains"
    partitions = {
        "fib_bank": (args.bank_netlist, args.bank_chains),
        "fib_dispatch": (args.dispatch_netlist, args.dispatch_chains),
    }
    inputs = [netlist_path, chain_prefix + ".json", chain_prefix + ".csv"]
    if level == "fib_top":
        inputs += [path for netlist, prefix in partitions.values() for path in (netlist, prefix + ".json", prefix + ".csv")]
    absent = [path for path in inputs if not os.path.exists(os.path.join(ROOT, path))]
    if absent:
        raise Failed("missing " + ", ".join(absent))

    netlist, netlists, plans = plan_level(level, netlist_path, chain_prefix, partitions)
    spares = sum(len(item["spare_flops"]) for item in netlists)
    if spares:
        print(f"scan_shift: {level}: {spares} spare flops left out")
    sources = [netlist_path] + ([path for path, _ in partitions.values()] if level == "fib_top" else [])

    description = None
    if args.break_chain:
        own = {index: plan for index, plan in plans.items() if index not in TOP_PARTITION_CHAINS or level != "fib_top"}
        broken = os.path.join(out, "final.v")
        description = break_netlist(netlist, own, args.break_chain, broken)
        sources[0] = broken
        print(f"scan_shift: {level}: bad input, {description}")

    cells, cell_names = build_cells(os.path.join(ROOT, args.cells), args.simulator)
    used = set().union(*(item["masters"] for item in netlists)) - {"fib_bank", "fib_dispatch", "fakeram_256x128"}
    unmodelled = sorted(used - cell_names)
    if unmodelled:
        raise Failed(f"no kit model for {', '.join(unmodelled)}")

    bench = os.path.join(out, "fib_scan_tb.sv")
    write_bench(bench, netlist, plans)
    if args.simulator == "verilator":
        # Verilator would flatten the four banks into one model; kept as modules, the bank
        # is compiled once
        control = os.path.join(out, "partitions.vlt")
        with open(control, "w") as file:
            file.write("`verilator_config\n")
            for partition in ("fib_bank", "fib_dispatch") if level == "fib_top" else ():
                file.write(f'no_inline -module "{partition}"\n')
        binary = os.path.join(out, "obj_dir", "scan_sim")
        # -O1 compiles these netlists faster than the default -Os and shifts about as fast
        command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-SPECIFYIGN", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
                   "--top-module", "fib_scan_tb", "-Mdir", os.path.join(out, "obj_dir"), "-o", "scan_sim",
                   control, bench, CHAIN_CHECKER, SRAM_MODEL, *sources, *cells]
        simulate = [binary]
    else:
        binary = os.path.join(out, "scan_sim.vvp")
        command = ["iverilog", "-g2012", "-s", "fib_scan_tb", "-o", binary, bench, CHAIN_CHECKER, SRAM_MODEL,
                   *sources, *cells]
        simulate = ["vvp", "-n", binary]
    if os.path.exists(binary):
        os.remove(binary)
    status, build_seconds = run(command, os.path.join(out, "build.log"), args.build_timeout)
    if status != 0 or not os.path.exists(binary):
        raise Failed(f"{args.simulator} build failed ({status}), see {os.path.relpath(out, ROOT)}/build.log")
    status, sim_seconds = run(simulate, os.path.join(out, "sim.log"), args.sim_timeout)
    log = open(os.path.join(out, "sim.log")).read()

    names = {index: [name for name, _ in plan["flops"]] for index, plan in plans.items()}
    for match in re.finditer(r"SCAN MISMATCH chain (\d+) cycle (\d+) position (\d+)(.*)", log):
        index, cycle, position = int(match.group(1)), int(match.group(2)), int(match.group(3))
        print(f"scan_shift: {level}: chain {index} cycle {cycle} position {position} "
              f"({names[index][position]}){match.group(4)}")
    for match in re.finditer(r"SCAN MISMATCH chain (\d+) cycle (\d+) scan_out(.*)", log):
        print(f"scan_shift: {level}: chain {match.group(1)} cycle {match.group(2)} scan_out{match.group(3)}")
    passed = {int(index) for index in re.findall(r"^SCAN PASS chain (\d+):", log, re.M)}
    failed = {int(index) for index in re.findall(r"^SCAN FAIL chain (\d+):", log, re.M)}
    for line in re.findall(r"^SCAN (?:PASS|FAIL) chain .*$", log, re.M):
        print(f"scan_shift: {level}: {line[5:]}")
    complete = status == 0 and "SCAN DONE" in log and "watchdog" not in log
    good = complete and passed == set(plans) and not failed
    print(f"scan_shift: {level}: {len(plans)} chains, {sum(len(plan['flops']) for plan in plans.values())} flops, "
          f"build {build_seconds:.0f} s, shift {sim_seconds:.0f} s, simulation status {status}")
    if not complete:
        print(f"scan_shift: {level}: simulation did not complete, see {os.path.relpath(out, ROOT)}/sim.log")
    if args.break_chain:
        if good or not failed:
            raise Failed(f"{level}: bad input ({description}) was not caught")
        print(f"scan_shift: {level}: bad input caught, chains {sorted(failed)} failed")
        return
    if not good:
        raise Failed(f"{level}: chains {sorted(set(plans) - passed)} failed")
    print(f"scan_shift: {level}: PASS")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a final netlist.")
    parser.add_argument("level", choices=["fib_bank", "fib_dispatch", "fib_top"])
    parser.add_argument("--netlist", help="netlist of the level (default build/LEVEL/final.v)")
    parser.add_argument("--chains", help="chain report prefix (default build/LEVEL/final_scan_chains)")
    parser.add_argument("--bank-netlist", default="build/fib_bank/final.v")
    parser.add_argument("--bank-chains", default="build/fib_bank/final_scan_chains")
    parser.add_argument("--dispatch-netlist", default="build/fib_dispatch/final.v")
    parser.add_argument("--dispatch-chains", default="build/fib_dispatch/final_scan_chains")
    parser.add_argument("--out", help="work folder (default build/sim/scan/LEVEL)")
    parser.add_argument("--cells", default="build/sim/cells", help="work folder of the kit cell models")
    parser.add_argument("--break-chain", choices=["swap", "tie", "enable", "gate"],
                        help="run on a damaged copy of the netlist, which must fail")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="icarus is four-state and keeps the kit's flop primitive, and is slower")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--sim-timeout", type=int, default=900)
    args = parser.parse_args()
    try:
        check_level(args)
    except Failed as error:
        print(f"scan_shift: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
