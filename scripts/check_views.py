#!/usr/bin/env python3
"""The top's late and early Liberty views against flat timing of the same revision and corner
(scripts/check_views.tcl)."""

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).with_name("check_views.tcl")
VOLTAGES = {"slow": 0.63, "typ": 0.70, "fast": 0.77}
KINDS = ("setup", "hold", "clock_out_max", "clock_out_min", "insertion")
# the view whose clock-to-output each flat arrival is compared with
VIEW_OF = {"clock_out_max": "late", "clock_out_min": "early"}

# asynchronous resets, bounded only by set_max_delay to their synchronizers, and scan_en,
# whose paths carry the constraints' ten-cycle multicycle, which a Liberty view cannot hold
LEFT_OUT = {
    "core_rst_n": "asynchronous reset, bounded by set_max_delay to its synchronizer",
    "ring_rst_n": "asynchronous reset, bounded by set_max_delay to its synchronizer",
    "scan_en": "static mode pin, its paths are ten-cycle multicycles held in the SDC",
}

# Tolerances in ps, derived in the specification (top timing views). A clock-to-output figure
# also allows its output wire's resistance times the port load, because the view's load term
# is the driver's lumped table.
TOLERANCE = {"setup": 0.01, "hold": 0.01, "insertion": 0.01, "clock_out_max": 1.0, "clock_out_min": 1.0}
# The early table holds the flat early arrival measured at each of its index points, so at an
# index point above the pin capacitance it must repeat the flat figure.
INDEX_TOLERANCE = 0.01


class LibertyError(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def parse_view(path):
    """cell pins: {pin: {"cap": fF, "arcs": [(related, type, {table: (axis, values)})]}}"""
    text = Path(path).read_text()
    library = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    if not library or not voltage:
        raise LibertyError("no library name or nom_voltage")
    pins = {}
    for match in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', text, re.M | re.S):
        name, body = match.groups()
        cap = re.search(r"^      capacitance : ([0-9.eE+-]+);", body, re.M)
        if not cap:
            raise LibertyError(f"pin {name} has no capacitance")
        arcs = []
        for group in re.split(r"^      timing\(\) \{\n", body, flags=re.M)[1:]:
            kind = re.search(r"timing_type : (\w+);", group)
            related = re.search(r'related_pin : "([^"]+)";', group)
            if not kind:
                raise LibertyError(f"pin {name}: timing group without timing_type")
            if kind.group(1) not in ("setup_rising", "hold_rising", "rising_edge",
                                     "min_clock_tree_path", "max_clock_tree_path"):
                raise LibertyError(f"pin {name}: timing_type {kind.group(1)} is not read")
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\) \{\n(.*?)\n\s*\}", group, re.S):
                table_name, template, content = table.groups()
                index = re.search(r'index_1\("([^"]*)"\)', content)
                values = re.search(r'values\("([^"]*)"\)', content)
                if not values:
                    raise LibertyError(f"pin {name}: {table_name} has no values")
                axis = numbers(index.group(1)) if index else []
                row = numbers(values.group(1))
                if template != "scalar" and len(axis) != len(row):
                    raise LibertyError(f"pin {name}: {table_name} index and values differ in length")
                tables[table_name] = (axis, row)
            arcs.append((related.group(1) if related else None, kind.group(1), tables))
        pins[name] = {"cap": float(cap.group(1)), "arcs": arcs}
    if not pins:
        raise LibertyError("no pins")
    return library.group(1), float(voltage.group(1)), pins


def skeleton(path):
    """the view's text without its library name and the values of its clock-to-output delays"""
    lines = []
    kind = table = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("library ("):
            line = "library"
        kind = re.search(r"timing_type : (\w+);", line).group(1) if "timing_type" in line else kind
        table = re.match(r"\s*(\w+)\(", line).group(1) if re.match(r"\s*\w+\(\w*\) \{$", line) else table
        if kind == "rising_edge" and table in ("cell_rise", "cell_fall") and line.lstrip().startswith("values("):
            line = "values"
        lines.append(line)
    return lines


def lookup(table, load):
    axis, values = table
    if not axis:
        return values[0]
    if len(axis) == 1:
        return values[0]
    for i in range(len(axis) - 1):
        if load <= axis[i + 1] or i == len(axis) - 2:
            lower, upper = axis[i], axis[i + 1]
            return values[i] + (values[i + 1] - values[i]) * (load - lower) / (upper - lower)
    raise LibertyError("empty table")


def view_figures(pins):
    """{(port, kind, clock, edge): (value or table, pin capacitance)}"""
    figures = {}
    for name, pin in pins.items():
        for related, kind, tables in pin["arcs"]:
            for edge in ("rise", "fall"):
                if kind in ("setup_rising", "hold_rising"):
                    table = tables.get(f"{edge}_constraint")
                    key = (name, kind.split("_")[0], related, edge)
                elif kind == "rising_edge":
                    table = tables.get(f"cell_{edge}")
                    key = (name, "clock_out", related, edge)
                else:
                    table = tables.get(f"cell_{edge}")
                    key = (name, "insertion_" + kind[:3], name, edge)
                if table is None:
                    raise LibertyError(f"pin {name}: {kind} has no {edge} table")
                if key in figures:
                    raise LibertyError(f"pin {name}: two {kind} arcs to {related}")
                figures[key] = (table, pin["cap"])
    return figures


def wire_resistance(spef, ports):
    """{port: total resistance of its net in kohm} from the top's own SPEF"""
    text = Path(spef).read_text()
    unit = re.search(r"^\*R_UNIT\s+([0-9.]+)\s+(OHM|KOHM)", text, re.M)
    if not unit:
        raise LibertyError(f"{spef} has no R_UNIT")
    scale = float(unit.group(1)) * (1.0 if unit.group(2) == "KOHM" else 1e-3)
    names = {}
    name_map = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.M | re.S)
    for line in name_map.group(1).splitlines() if name_map else []:
        key, value = line.split(None, 1)
        names[key] = value.replace("\\", "")
    found = {}
    for net in re.finditer(r"^\*D_NET (\S+) \S+\n(.*?)^\*END", text, re.M | re.S):
        name = names.get(net.group(1), net.group(1))
        if name in ports:
            section = re.search(r"^\*RES\n(.*?)(?:^\*|\Z)", net.group(2), re.M | re.S)
            found[name] = scale * sum(float(line.split()[3]) for line in section.group(1).split("\n") if line.strip()) \
                if section else 0.0
    missing = sorted(set(ports) - set(found))
    if missing:
        raise LibertyError(f"{spef} has no net for {missing[:4]}")
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="the top's Liberty view")
    parser.add_argument("--early-view", required=True, help="the top's early Liberty view of the same corner")
    parser.add_argument("--folder", required=True, help="the revision's hand-off folder, whose netlists and parasitics are timed")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(VOLTAGES))
    parser.add_argument("--levels", nargs="+", required=True, help="the top first")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sdc", help="the top's constraints, in place of flow/TOP/TOP.sdc")
    args = parser.parse_args()

    top = args.levels[0]
    tag = f"{args.revision} {args.corner}"
    args.work.mkdir(parents=True, exist_ok=True)
    summary_path = args.work / f"compare_{args.corner}.txt"
    if summary_path.exists():
        summary_path.unlink()

    def fail(text):
        print(f"views: {tag} FAIL {text}", flush=True)
        return 1

    started = time.time()
    views = {}
    for side, path in (("late", args.view), ("early", args.early_view)):
        try:
            library, voltage, pins = parse_view(path)
            views[side] = (path, library, voltage, pins, view_figures(pins))
        except (OSError, LibertyError) as error:
            return fail(f"{path}: {error}")
        if abs(voltage - VOLTAGES[args.corner]) > 0.001:
            return fail(f"{path} is at {voltage} V, not the {args.corner} corner's {VOLTAGES[args.corner]} V")
    _, library, voltage, pins, figures = views["late"]
    early_figures = views["early"][4]
    if views["early"][1] != library + "_early":
        return fail(f"{args.early_view} is library {views['early'][1]}, not {library}_early")

    # the early view repeats the late one except for its clock-to-output delays
    if set(early_figures) != set(figures):
        extra = sorted(set(early_figures) ^ set(figures))
        return fail(f"{args.early_view} and {args.view} differ in their arcs, first {extra[:3]}")
    for key, (table, cap) in sorted(figures.items()):
        early_table, early_cap = early_figures[key]
        if early_cap != cap or early_table[0] != table[0] or (key[1] != "clock_out" and early_table != table):
            return fail(f"{args.early_view} differs from {args.view} at {' '.join(key)} beyond its clock-to-output delays")
    if skeleton(args.view) != skeleton(args.early_view):
        return fail(f"{args.early_view} differs from {args.view} beyond its library name and clock-to-output delays")

    axes_path = args.work / f"axes_{args.corner}.csv"
    with open(axes_path, "w") as handle:
        handle.write("port,pin_cap_ff,axis_ff\n")
        for (name, kind, clock, edge), (table, cap) in sorted(figures.items()):
            if kind == "clock_out" and edge == "rise":
                handle.write(f"{name},{cap},{' '.join(str(value) for value in table[0])}\n")

    flat_path = args.work / f"flat_{args.corner}.csv"
    log_path = args.work / f"compare_{args.corner}.log"
    env = dict(os.environ, CORNER=args.corner, HANDOFF_FOLDER=args.folder, BUILD_DIR=str(args.work / "liberty"),
               VIEW_LEVELS=" ".join(args.levels), VIEW_LEFT_OUT=" ".join(sorted(LEFT_OUT)),
               VIEW_AXES=str(axes_path), OUT=str(flat_path))
    env.pop("VIEW_SDC", None)
    if args.sdc:
        if not os.path.isfile(args.sdc):
            return fail(f"{args.sdc} is missing")
        env["VIEW_SDC"] = args.sdc
    if flat_path.exists():
        flat_path.unlink()
    command = [args.sta, "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(SCRIPT)]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            return fail(f"cannot start {args.sta}: {error}")
    lines = log_path.read_text(errors="replace").splitlines()
    if result.returncode != 0 or not flat_path.exists():
        for line in lines[-15:]:
            print(f"  {line}")
        return fail(f"sta ended with code {result.returncode}, see {log_path}")

    outputs = sorted({key[0] for key in figures if key[1] == "clock_out"})
    try:
        resistance = wire_resistance(Path(args.folder) / top / f"{top}_{args.corner}.spef", outputs)
    except (OSError, LibertyError) as error:
        return fail(str(error))

    flat = {}
    with open(flat_path) as handle:
        for row in csv.DictReader(handle):
            key = (row["port"], row["kind"], row["clock"], row["edge"])
            if key in flat:
                return fail(f"{flat_path}: {key} measured twice")
            flat[key] = (float(row["flat_ps"]), None if row["load_ff"] == "-" else float(row["load_ff"]))

    rows = []
    faults = []
    worst = {kind: (0.0, "") for kind in KINDS}
    interpolation = (0.0, "")
    index_error = (0.0, "")
    early_below_late = (0.0, "")
    compared = set()
    for (name, kind, clock, edge), (table, cap) in sorted(figures.items()):
        if name in LEFT_OUT:
            continue
        kinds = ("clock_out_max", "clock_out_min") if kind == "clock_out" else (kind,)
        for measured_kind in kinds:
            key = (name, measured_kind, clock, edge)
            if key not in flat:
                faults.append(f"{name} {measured_kind} {clock} {edge}: in the view, not in flat timing")
                continue
            compared.add(key)
            value, load = flat[key]
            if kind == "clock_out":
                view_table = table if measured_kind == "clock_out_max" else early_figures[(name, kind, clock, edge)][0]
                view = lookup(view_table, load + cap)
                late_view = lookup(table, load + cap)
                if measured_kind == "clock_out_min" and late_view - value > early_below_late[0]:
                    early_below_late = (late_view - value, f"{name} {edge}")
            else:
                view = table[1][0]
            difference = view - value
            family = "insertion" if kind.startswith("insertion") else measured_kind
            tolerance = TOLERANCE[family]
            if kind == "clock_out":
                tolerance += resistance[name] * load
            beyond = abs(difference) > tolerance
            if abs(difference) > abs(worst[family][0]):
                worst[family] = (difference, f"{name} {edge}")
            if beyond:
                faults.append(f"{name} {measured_kind} {clock} {edge}: view {view:.2f} ps, flat {value:.2f} ps, "
                              f"tolerance {tolerance:.2f} ps")
            rows.append([name, measured_kind, clock, edge, "" if load is None else load, f"{view:.4f}",
                         f"{value:.4f}", f"{difference:.4f}", f"{tolerance:.3f}"])
            if kind == "clock_out":
                lower, upper = flat.get((name, measured_kind + "_lo", clock, edge)), flat.get((name, measured_kind + "_hi", clock, edge))
                if lower is None or upper is None:
                    faults.append(f"{name} {measured_kind} {edge}: no measurement at the table's index points")
                    continue
                (low_value, low_load), (high_value, high_load) = lower, upper
                if measured_kind == "clock_out_min":
                    for point_value, point_load in lower, upper:
                        if point_load > 0:
                            point = lookup(view_table, point_load + cap)
                            if abs(point - point_value) > abs(index_error[0]):
                                index_error = (point - point_value, f"{name} {edge} at {point_load + cap:.2f} fF")
                            if abs(point - point_value) > INDEX_TOLERANCE:
                                faults.append(f"{name} clock_out_min {clock} {edge} at the index point {point_load + cap:.2f} fF: "
                                              f"early view {point:.3f} ps, flat {point_value:.3f} ps")
                if high_load > low_load:
                    between = low_value + (high_value - low_value) * (load - low_load) / (high_load - low_load)
                    error = value - between
                    if abs(error) > abs(interpolation[0]):
                        interpolation = (error, f"{name} {measured_kind} {edge}")
    for key in sorted(flat):
        if key[1] in KINDS or key[1].startswith("insertion"):
            if key not in compared:
                faults.append(f"{' '.join(key)}: measured in flat timing, no arc in the view")
    measured_ports = {key[0] for key in flat if key[1] in ("setup", "hold", "clock_out_max")}
    missing = sorted(name for name, pin in pins.items()
                     if name not in LEFT_OUT and name not in measured_ports and not any(
                         kind.endswith("clock_tree_path") for _, kind, _ in pin["arcs"]))
    for name in missing:
        faults.append(f"{name}: no figure measured in flat timing")

    per_port = args.work / f"compare_{args.corner}.csv"
    with open(per_port, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "kind", "clock", "edge", "load_ff", "view_ps", "flat_ps", "difference_ps", "tolerance_ps"])
        writer.writerows(rows)

    seconds = time.time() - started
    verdict = "FAIL" if faults else "PASS"
    flat_insertion = {key[1] + "_" + key[3]: flat[key][0] for key in flat if key[1].startswith("insertion") and key[0] == "core_clk"}
    view_insertion = {key[1] + "_" + key[3]: figures[key][0][1][0] for key in figures if key[1].startswith("insertion") and key[0] == "core_clk"}
    summary = [f"views: {tag} {verdict}",
               f"view {args.view} sha256 {sha256(args.view)} library {library} nom_voltage {voltage}",
               f"early_view {args.early_view} sha256 {sha256(args.early_view)} library {views['early'][1]} "
               f"nom_voltage {views['early'][2]}",
               f"flat {args.folder} levels {' '.join(args.levels)} corner {args.corner}"]
    if args.sdc:
        summary.append(f"constraints {args.sdc} sha256 {sha256(args.sdc)}")
    summary.append(f"compared {len(rows)} figures of {len({row[0] for row in rows})} ports, seconds {seconds:.0f}")
    for kind in KINDS:
        difference, where = worst[kind]
        view = f" {VIEW_OF[kind]}_view" if kind in VIEW_OF else ""
        summary.append(f"max_abs_difference_ps {kind}{view} {abs(difference):.3f} at {where or '-'}")
    summary.append(f"interpolation_error_ps {abs(interpolation[0]):.3f} at {interpolation[1] or '-'}")
    summary.append(f"early_view_index_error_ps {abs(index_error[0]):.3f} at {index_error[1] or '-'}")
    summary.append(f"flat_early_below_late_view_ps {early_below_late[0]:.3f} at {early_below_late[1] or '-'}")
    for side in ("min", "max"):
        for edge in ("rise", "fall"):
            key = f"insertion_{side}_{edge}"
            summary.append(f"core_clk {key} view_ps {view_insertion.get(key, float('nan')):.1f} "
                           f"flat_ps {flat_insertion.get(key, float('nan')):.1f}")
    for name, reason in sorted(LEFT_OUT.items()):
        summary.append(f"left out {name}: {reason}")
    summary += [f"FAIL {fault}" for fault in faults[:50]]
    if len(faults) > 50:
        summary.append(f"FAIL and {len(faults) - 50} more")
    summary_path.write_text("\n".join(summary) + "\n")
    shown = ("max_abs_difference_ps", "interpolation_error_ps", "early_view_index_error_ps", "flat_early_below_late_view_ps")
    for line in summary[:1] + [line for line in summary if line.startswith(shown)] + \
            [line for line in summary if line.startswith("FAIL")][:20]:
        print(line if line.startswith("views:") else f"views: {tag} {line}", flush=True)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
