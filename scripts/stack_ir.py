#!/usr/bin/env python3
"""Static IR drop of the whole stack per rail: the top's grid with every partition's own grid
and cells stitched in where it sits, fed from the bumps (scripts/stack_ir.tcl)."""

import argparse
import csv
import math
import os
import re
import resource
import statistics
import subprocess
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

SCRIPT = Path(__file__).with_name("stack_ir.tcl")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PROBE_PREFIX = "stack_ir_probe_"


def fail(message):
    sys.exit(f"stack_ir: FAIL {message}")


def pair(text):
    name, _, value = text.partition("=")
    if not name or not value:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=FILE")
    return name, Path(value)


def read_layers(tech_lef):
    """Routing and cut layers in stack order, with each routing layer's minimum width in um."""
    layers = []
    name = kind = width = None
    for line in tech_lef.read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            name, kind, width = words[1], None, None
        elif name and words[0] == "TYPE":
            kind = words[1]
        elif name and words[:1] == ["WIDTH"] and width is None and len(words) == 3 and words[2] == ";":
            width = float(words[1])
        elif name and words == ["END", name]:
            if kind in ("ROUTING", "CUT"):
                layers.append((name, kind, width))
            name = None
    if not layers:
        fail(f"no routing or cut layer in {tech_lef}")
    return layers


def read_kit_rc(set_rc):
    """The platform's layer and via resistances in kOhm per um and kOhm per cut."""
    wires, vias = {}, {}
    for number, line in enumerate(set_rc.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text or text.startswith("set_wire_rc "):
            continue
        match = re.fullmatch(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(\s+-capacitance\s+\S+)?", text)
        if not match:
            fail(f"{set_rc} line {number} is not parsed: {line}")
        kind, layer, value = match.group(1), match.group(2), float(match.group(3))
        (wires if kind == "layer" else vias)[layer] = value
    return wires, vias


def resistances(tech_lef, set_rc):
    """Ohms per square (the kit's resistance per um times the minimum width) and ohms per cut.
    A layer above the kit's highest entry of its kind takes that entry's value, as sign-off
    does for M8, M9 and V9, and a layer missing below it fails."""
    layers = read_layers(tech_lef)
    wires, vias = read_kit_rc(set_rc)
    for name in list(wires) + list(vias):
        if name not in [layer[0] for layer in layers]:
            fail(f"{set_rc} names {name}, which {tech_lef} does not define")
    ohms = {}
    for kind, table in (("ROUTING", wires), ("CUT", vias)):
        ordered = [layer for layer in layers if layer[1] == kind]
        last = max(index for index, layer in enumerate(ordered) if layer[0] in table)
        first = min(index for index, layer in enumerate(ordered) if layer[0] in table)
        highest = None
        for index, (name, _, width) in enumerate(ordered):
            if name in table:
                if kind == "ROUTING":
                    if not width:
                        fail(f"{name} has no minimum width in {tech_lef}")
                    ohms[name] = table[name] * 1e3 * width
                else:
                    ohms[name] = table[name] * 1e3
                highest = ohms[name]
            elif index > last:
                ohms[name] = highest
            elif index > first:
                fail(f"{name} has no resistance in {set_rc}")
    return layers, ohms


def read_power(path, sram_master, sram_watts):
    powers = {}
    srams = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            fail(f"{path} header is {header}, expected {POWER_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(POWER_COLUMNS) or " " in fields[0]:
                    raise ValueError
                watts = float(fields[5])
                if not math.isfinite(watts) or watts < 0.0:
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number} is not parsed: {line.rstrip()}")
            if fields[1] == sram_master:
                srams.append((fields[0], watts))
                watts = sram_watts
            if fields[0] in powers:
                fail(f"{path} lists {fields[0]} twice")
            powers[fields[0]] = watts
    if not powers:
        fail(f"{path} lists no instance")
    return powers, srams


def read_bumps(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    sources = data.get("power", {}).get("sources", {})
    if not sources:
        fail(f"{path} has no power.sources")
    bumps = {}
    for net, points in sources.items():
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                fail(f"{path} has a feed point of {net} that is not [LAYER, X, Y]: {point}")
            bumps.setdefault(net, []).append((point[0], float(point[1]), float(point[2])))
    return bumps


def read_csv(path):
    if not path.exists():
        fail(f"{path} was not written")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            fail(f"{path} line {number} is not parsed")
    return rows


def run_openroad(args, data_file, log_file):
    command = [args.openroad, "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(SCRIPT)]
    env = {"STACK_IR_DATA": str(data_file), "STACK_IR_OUT": str(args.out)}
    start = time.monotonic()
    with open(log_file, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env={**os.environ, **env})
    seconds = time.monotonic() - start
    peak_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    text = log_file.read_text()
    problems = [line for line in text.splitlines()
                if line.startswith("[ERROR") or line.startswith("Error") or line.startswith("[WARNING PSM")]
    for line in text.splitlines():
        if line.startswith("stack_ir:") or "PSM-0040" in line:
            print(line)
    if result.returncode or problems or "stack_ir: done" not in text:
        for line in problems[:10]:
            print(line)
        for net in sorted(set(re.findall(r"Check connectivity failed on (\S+)\.", text))):
            shapes = len(re.findall(rf"Unconnected shape on net {net} ", text))
            print(f"stack_ir: {net} is not connected, {shapes} unconnected shapes reported")
        fail(f"openroad stopped (exit {result.returncode}), see {log_file}")
    return seconds, peak_mb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-odb", type=Path, required=True)
    parser.add_argument("--partition", type=pair, action="append", default=[], help="MASTER=final.odb")
    parser.add_argument("--power", type=pair, action="append", default=[],
                        help="LEVEL=instances.tsv, LEVEL top or a partition's master")
    parser.add_argument("--bumps", type=Path, required=True)
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--set-rc", type=Path, required=True)
    parser.add_argument("--sram-lef", type=Path, required=True)
    parser.add_argument("--sram-master", default="fakeram_256x128")
    parser.add_argument("--sram-watts", type=float, default=6e-3)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--drop-layer-vias", nargs="*", default=[], help="cut layers left out of the top's grid")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    partitions = dict(args.partition)
    powers = dict(args.power)
    inputs = [args.top_odb, args.bumps, args.tech_lef, args.set_rc, args.sram_lef, *partitions.values(), *powers.values()]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        fail(f"missing input {' '.join(missing)}")
    if "top" not in powers or set(powers) != {"top", *partitions}:
        fail(f"power lists given for {sorted(powers)}, needed for top and {sorted(partitions)}")
    args.out.mkdir(parents=True, exist_ok=True)
    for old in args.out.glob("*.csv"):
        old.unlink()

    layers, ohms = resistances(args.tech_lef, args.set_rc)
    level_of = {name: index for index, (name, _, _) in enumerate(layers)}
    cut_between = {}
    routing = [name for name, kind, _ in layers if kind == "ROUTING"]
    for lower, upper in zip(routing, routing[1:]):
        cuts = [name for name, kind, _ in layers[level_of[lower]:level_of[upper]] if kind == "CUT"]
        cut_between[(lower, upper)] = cuts[0] if cuts else f"{lower}-{upper}"

    level_powers = {}
    with open(args.out / "srams.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "instance", "listed_w", "used_w"])
        for level, path in powers.items():
            level_powers[level], srams = read_power(path, args.sram_master, args.sram_watts)
            for name, watts in srams:
                writer.writerow([level, name, f"{watts:.6e}", f"{args.sram_watts:.6e}"])
            if srams:
                listed = ", ".join(f"{watts * 1e3:.3f}" for _, watts in srams)
                print(f"stack_ir: {level} lists {len(srams)} {args.sram_master} at {listed} mW, "
                      f"each taken at {args.sram_watts * 1e3:.1f} mW")
    bumps = read_bumps(args.bumps)

    data_file = args.out / "stack.data"
    with open(data_file, "w") as data:
        data.write(f"top_odb {args.top_odb}\nsram_lef {args.sram_lef}\nsram_master {args.sram_master}\nvolts {args.volts}\n")
        for master, path in partitions.items():
            data.write(f"partition {master} {path}\n")
        for layer, value in ohms.items():
            data.write(f"resistance {layer} {value:.6g}\n")
        for layer in args.drop_layer_vias:
            data.write(f"drop_vias {layer}\n")
        for net, points in bumps.items():
            for layer, x, y in points:
                data.write(f"source {net} {layer} {x} {y}\n")
        for level, table in level_powers.items():
            for name, watts in table.items():
                data.write(f"power {level} {name} {watts:.9e}\n")

    seconds, peak_mb = run_openroad(args, data_file, args.out / "openroad.log")

    frames = {row["instance"]: row for row in read_csv(args.out / "partitions.csv")}
    nets = read_csv(args.out / "nets.csv")
    landings = {row["probe"]: row for row in read_csv(args.out / "landings.csv")}
    strap_boxes = defaultdict(lambda: defaultdict(list))
    for row in read_csv(args.out / "top_straps.csv"):
        strap_boxes[row["net"]][row["layer"]].append(
            tuple(float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max")))
    if {row["net"] for row in nets} != set(bumps):
        fail(f"supply nets {[row['net'] for row in nets]} against bumps of {sorted(bumps)}")

    def partition_of(x, y):
        for name, frame in frames.items():
            if float(frame["x_min"]) <= x <= float(frame["x_max"]) and float(frame["y_min"]) <= y <= float(frame["y_max"]):
                return name
        return None

    limit = args.limit_pct / 100 * args.volts
    failures = []
    drop_rows, layer_rows, strap_rows = [], [], []
    summary = []

    for net_row in nets:
        net = net_row["net"]
        ground = net_row["type"] == "GROUND"

        def drop(voltage):
            return voltage if ground else args.volts - voltage

        # instance and probe voltages
        worst = {}
        probes = defaultdict(list)
        for number, row in enumerate(read_csv(args.out / f"{net}.voltage.csv"), 2):
            try:
                x, y, value = float(row["X location"]), float(row["Y location"]), drop(float(row["Voltage"]))
            except (TypeError, ValueError):
                fail(f"{net}.voltage.csv line {number} is not parsed: {row}")
            name = row["Instance"]
            if name.startswith(PROBE_PREFIX):
                if name not in landings:
                    fail(f"probe {name} is not in landings.csv")
                probes[landings[name]["partition"]].append((value, x, y))
                continue
            group = name.split("/", 1)[0] if name.split("/", 1)[0] in frames else "top"
            if group not in worst or value > worst[group][0]:
                worst[group] = (value, x, y, row["Layer"], name)
        expected = {row["probe"] for row in landings.values() if row["net"] == net}
        if sum(len(points) for points in probes.values()) != len(expected):
            fail(f"{net}: {len(expected)} probes placed, {sum(len(points) for points in probes.values())} solved")
        for name in frames:
            if name not in worst:
                fail(f"{net}: no cell of {name} was solved")
            if not probes[name]:
                fail(f"{net}: the top's grid has no via onto the pins of {name}")

        for group, (value, x, y, layer, name) in sorted(worst.items()):
            if group in frames:
                nearest = min(probes[group], key=lambda probe: (probe[1] - x) ** 2 + (probe[2] - y) ** 2)
                boundary = max(probes[group])
                top_part, local = nearest[0], f"{nearest[1]:.3f} {nearest[2]:.3f}"
            else:
                top_part, local, boundary = value, "", (float("nan"), 0, 0)
            drop_rows.append({
                "net": net, "group": group, "worst_mV": f"{value * 1e3:.3f}",
                "worst_pct": f"{value / args.volts * 100:.3f}", "x": f"{x:.3f}", "y": f"{y:.3f}",
                "layer": layer, "instance": name, "top_grid_mV": f"{top_part * 1e3:.3f}",
                "partition_grid_mV": f"{(value - top_part) * 1e3:.3f}", "nearest_landing": local,
                "worst_landing_mV": "" if math.isnan(boundary[0]) else f"{boundary[0] * 1e3:.3f}",
                "worst_landing": "" if math.isnan(boundary[0]) else f"{boundary[1]:.3f} {boundary[2]:.3f}",
            })

        rows = [row for row in drop_rows if row["net"] == net]
        overall = max(rows, key=lambda row: float(row["worst_mV"]))
        verdict = "FAIL" if float(overall["worst_mV"]) / 1e3 > limit else "pass"
        if verdict == "FAIL":
            failures.append(f"{net} worst drop {overall['worst_mV']} mV ({overall['worst_pct']}%) over {args.limit_pct}%")
        summary.append(f"{net}: worst drop {overall['worst_mV']} mV ({overall['worst_pct']}% of {args.volts} V, "
                       f"limit {args.limit_pct}%) {verdict}")
        summary.append(f"  at ({overall['x']}, {overall['y']}) {overall['layer']} {overall['instance']} in {overall['group']}")
        summary.append(f"  top's grid {overall['top_grid_mV']} mV to the landing at ({overall['nearest_landing']}), "
                       f"partition's grid {overall['partition_grid_mV']} mV")
        for row in rows:
            landing = f", worst landing {row['worst_landing_mV']} mV" if row["worst_landing_mV"] else ""
            summary.append(f"  {row['group']:11s} worst {row['worst_mV']:>7s} mV ({row['worst_pct']}%) "
                           f"top's grid {row['top_grid_mV']:>7s} mV, partition's {row['partition_grid_mV']:>7s} mV{landing}")

        # currents per layer, for the top's part and the partitions' part
        totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        straps = defaultdict(float)
        for number, row in enumerate(read_csv(args.out / f"{net}.current.csv"), 2):
            try:
                layer0, layer1 = row["Node0 Layer"], row["Node1 Layer"]
                x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
                x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
                current = abs(float(row["Current"]))
                if layer0 not in level_of or layer1 not in level_of:
                    raise ValueError
            except (TypeError, ValueError, KeyError):
                fail(f"{net}.current.csv line {number} is not parsed: {row}")
            if layer0 == layer1:
                key, length = layer0, math.hypot(x1 - x0, y1 - y0)
            else:
                lower, upper = sorted((layer0, layer1), key=level_of.get)
                key, length = cut_between.get((lower, upper), f"{lower}-{upper}"), 0.0
            part = "top"
            inside = partition_of(x0, y0)
            if inside and inside == partition_of(x1, y1):
                pin_layer = frames[inside]["pin_layer"]
                if level_of[layer0] <= level_of[pin_layer] and level_of[layer1] <= level_of[pin_layer]:
                    part = "partitions"
            entry = totals[(key, part)]
            entry[0] += 1
            entry[1] += current
            entry[2] = max(entry[2], current)
            entry[3] += current * length
            if part == "top" and layer0 == layer1 and layer0 in strap_boxes[net]:
                for index, (x_min, y_min, x_max, y_max) in enumerate(strap_boxes[net][layer0]):
                    if x_min <= x0 <= x_max and x_min <= x1 <= x_max and y_min <= y0 <= y_max and y_min <= y1 <= y_max:
                        straps[(layer0, index)] = max(straps[(layer0, index)], current)
                        break
        if not totals:
            fail(f"{net}.current.csv has no resistor")
        order = {name: index for index, (name, _, _) in enumerate(layers)}
        for (key, part), (count, total, largest, current_length) in sorted(
                totals.items(), key=lambda item: (order.get(item[0][0], 99), item[0][1])):
            layer_rows.append({
                "net": net, "layer": key, "part": part, "segments": count,
                "current_sum_mA": f"{total * 1e3:.4f}", "max_segment_mA": f"{largest * 1e3:.4f}",
                "current_length_mA_um": f"{current_length * 1e3:.3f}",
            })
        summary.append(f"{net} currents by layer (sum over segments, largest segment; cut layers sum to the current through them):")
        for row in layer_rows:
            if row["net"] == net:
                summary.append(f"  {row['layer']:5s} {row['part']:10s} segments {row['segments']:8d} "
                               f"sum {row['current_sum_mA']:>11s} mA  max {row['max_segment_mA']:>8s} mA")
        for layer, boxes in sorted(strap_boxes[net].items(), key=lambda item: level_of[item[0]]):
            values = sorted(straps.get((layer, index), 0.0) for index in range(len(boxes)))
            strap_rows.extend({"net": net, "layer": layer, "x_min": box[0], "y_min": box[1], "x_max": box[2],
                               "y_max": box[3], "max_segment_mA": f"{straps.get((layer, index), 0.0) * 1e3:.4f}"}
                              for index, box in enumerate(boxes))
            summary.append(f"  {layer} straps {len(values)}: largest segment current per strap "
                           f"{values[-1] * 1e3:.3f} mA at most, {statistics.median(values) * 1e3:.3f} mA median")

    # each partition's current and current density, the same on both rails
    density_rows = []
    for name, frame in frames.items():
        watts = sum(level_powers[frame["master"]].values())
        area = (float(frame["x_max"]) - float(frame["x_min"])) * (float(frame["y_max"]) - float(frame["y_min"]))
        amps = watts / args.volts
        density_rows.append({"instance": name, "master": frame["master"], "power_mW": f"{watts * 1e3:.3f}",
                             "current_mA": f"{amps * 1e3:.3f}", "area_um2": f"{area:.1f}",
                             "density_A_per_um2": f"{amps / area:.4e}"})
        summary.append(f"{name} ({frame['master']}): {watts * 1e3:.3f} mW, {amps * 1e3:.3f} mA per rail, "
                       f"{area:.0f} um2, {amps / area:.3e} A/um2")
    top_watts = sum(level_powers["top"].values())
    summary.append(f"top's own cells: {top_watts * 1e3:.3f} mW, {top_watts / args.volts * 1e3:.3f} mA per rail")

    for file_name, rows in (("drops.csv", drop_rows), ("layers.csv", layer_rows), ("straps.csv", strap_rows),
                            ("densities.csv", density_rows)):
        with open(args.out / file_name, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    resistance_text = " ".join(f"{name} {value:.3f}" for name, value in ohms.items())
    summary.insert(0, f"resistances (ohm per square, ohm per cut): {resistance_text}")
    if args.drop_layer_vias:
        summary.insert(0, f"top's grid without its {' '.join(args.drop_layer_vias)} vias")
    summary.append(f"openroad {seconds:.0f} s, peak memory {peak_mb:.0f} MB")
    summary.append("stack IR " + ("FAIL: " + "; ".join(failures) if failures else "pass"))
    (args.out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
