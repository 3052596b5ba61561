#!/usr/bin/env python3
"""A hand-off folder: every view of every level, named and sized as its database, equal to its
source, and the top's views compared with flat timing of the revision and corner."""

import argparse
import hashlib
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
VOLTAGES = {"slow": 0.63, "typ": 0.70, "fast": 0.77}
MODES = {"func": 0, "shift": 1}
TOP = "fib_top"


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    if level == TOP:
        names += [f"{level}_{corner}_early.lib" for corner in CORNERS]
    return names


def head(path, size=200000):
    with open(path, "rb") as handle:
        return handle.read(size).decode("latin-1")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_contents(folder, levels, manifest, faults):
    section = re.search(r"^Checksums \(sha256\)\n((?:  .*\n)+)", manifest, re.M)
    if not section:
        faults.append("README.txt has no checksums")
        return
    listed = set()
    for line in section.group(1).splitlines():
        fields = line.split()
        if len(fields) not in (2, 5) or not re.fullmatch(r"[0-9a-f]{64}", fields[1]):
            faults.append(f"README.txt: unparsed checksum line '{line.strip()}'")
            continue
        name, recorded = fields[0], fields[1]
        listed.add(name)
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            continue
        found = sha256(path)
        if found != recorded:
            faults.append(f"{name} differs from the file the manifest recorded")
        if len(fields) == 5:
            source = fields[4]
            if not os.path.isfile(source):
                faults.append(f"{name}: its source {source} is missing")
            elif sha256(source) != found:
                faults.append(f"{name} differs from its source {source}")
    for level in levels:
        for name in expected_files(level):
            if f"{level}/{name}" not in listed:
                faults.append(f"{level}/{name} has no checksum in README.txt")


def check_comparisons(folder, revision, manifest, faults, view_sdc=None):
    section = re.search(r"^View comparison\n((?:  .*\n)*)", manifest, re.M)
    paths = re.findall(r"^  (\S+compare_\w+\.txt)$", section.group(1), re.M) if section else []
    for corner in CORNERS:
        summary = next((path for path in paths if path.endswith(f"compare_{corner}.txt")), None)
        if not summary or not os.path.isfile(summary):
            faults.append(f"fib_top_{corner}.lib: no comparison with flat timing ({summary or 'none listed'})")
            continue
        text = open(summary).read()
        head_line = text.splitlines()[0] if text else ""
        if head_line != f"views: {revision} {corner} PASS":
            faults.append(f"fib_top_{corner}.lib: comparison reads '{head_line}', not 'views: {revision} {corner} PASS'")
        flat = re.search(r"^flat (\S+) levels .* corner (\w+)$", text, re.M)
        for field, name in (("view", f"fib_top_{corner}.lib"), ("early_view", f"fib_top_{corner}_early.lib")):
            path = os.path.join(folder, "fib_top", name)
            compared = re.search(rf"^{field} \S+ sha256 ([0-9a-f]{{64}}) ", text, re.M)
            if not compared or not os.path.isfile(path) or compared.group(1) != sha256(path):
                faults.append(f"{name} is not the view that {summary} compared")
        if not flat or os.path.realpath(flat.group(1)) != os.path.realpath(folder) or flat.group(2) != corner:
            faults.append(f"fib_top_{corner}.lib: {summary} timed {flat.group(1) + ' ' + flat.group(2) if flat else 'nothing'}, "
                          f"not {folder} at {corner}")

        # a summary without a constraints line was timed on the top's own SDC
        expected = view_sdc or f"flow/{TOP}/{TOP}.sdc"
        constraints = re.search(r"^constraints (\S+) sha256 ([0-9a-f]{64})$", text, re.M)
        if not constraints:
            if view_sdc:
                faults.append(f"fib_top_{corner}.lib: {summary} names no constraints, not {view_sdc}")
        elif os.path.realpath(constraints.group(1)) != os.path.realpath(expected):
            faults.append(f"fib_top_{corner}.lib: {summary} was timed on {constraints.group(1)}, not {expected}")
        elif not os.path.isfile(expected) or constraints.group(2) != sha256(expected):
            faults.append(f"fib_top_{corner}.lib: {expected} is missing or has changed since {summary}")


def check_level(folder, level, manifest, faults, core_period=None):
    def fault(text):
        faults.append(f"{level}: {text}")

    section = re.search(rf"^{level}\n((?:  .*\n)+)", manifest, re.M)
    if not section:
        fault("no section in README.txt")
        return
    listed = {line.split()[0] for line in section.group(1).splitlines()}
    die = re.search(r"^  die\s+([0-9.]+) x ([0-9.]+) um", section.group(1), re.M)

    present = []
    for name in expected_files(level):
        path = os.path.join(folder, level, name)
        if not os.path.isfile(path):
            fault(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            fault(f"{name} is empty")
        else:
            present.append(name)
        if name not in listed:
            fault(f"{name} is not listed in README.txt")

    for name in present:
        path = os.path.join(folder, level, name)
        text = head(path)
        if name.endswith(".lef"):
            macros = re.findall(r"^MACRO (\S+)", text, re.M)
            size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
            if macros != [level]:
                fault(f"{name} holds macros {macros}")
            if not die:
                fault("README.txt gives no die")
            elif not size or abs(float(size.group(1)) - float(die.group(1))) > 0.0005 \
                    or abs(float(size.group(2)) - float(die.group(2))) > 0.0005:
                found = f"{size.group(1)} x {size.group(2)}" if size else "none"
                fault(f"{name} SIZE {found} differs from the database's die {die.group(1)} x {die.group(2)}")
        elif name.endswith(".lib"):
            corner = name[len(level) + 1:-4].removesuffix("_early")
            if not re.search(rf'^\s*cell\s*\(\s*"?{level}"?\s*\)', text, re.M):
                fault(f"{name} has no cell {level}")
            if not re.search(r'^\s*pin\s*\(\s*"?core_clk"?\s*\)', text, re.M):
                fault(f"{name} has no pin core_clk")
            library = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
            if level == TOP and (not library or library.group(1) != name[:-4]):
                fault(f"{name} is library {library.group(1) if library else 'none'}, not {name[:-4]}")
            voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
            if not voltage or abs(float(voltage.group(1)) - VOLTAGES[corner]) > 0.001:
                fault(f"{name} is not at the {corner} corner's {VOLTAGES[corner]} V")
        elif name.endswith(".spef"):
            if f'*DESIGN "{level}"' not in text:
                fault(f"{name} is not of {level}")
        elif name.endswith(".v"):
            if not re.search(rf"^module {level}\b", text, re.M):
                fault(f"{name} has no module {level}")
        elif name.endswith(".sdc"):
            mode = name[len(level) + 1:-4]
            with open(path) as sdc:
                text = sdc.read()
            if not re.search(r"^create_clock -name core_clk ", text, re.M):
                fault(f"{name} creates no core_clk")
            elif core_period is not None and mode == "func":
                clock = re.search(r"^create_clock -name core_clk -period ([0-9.]+) ", text, re.M)
                period = f"{float(clock.group(1)):g} ps" if clock else "no period"
                if not clock or abs(float(clock.group(1)) - core_period) > 0.0005:
                    fault(f"{name} runs core_clk at {period}, not {core_period:g} ps")
            if not re.search(rf"^set_case_analysis {MODES[mode]} \[get_ports {{scan_en}}\]", text, re.M):
                fault(f"{name} does not hold scan_en at {MODES[mode]} for {mode}")
            if "source " in text:
                fault(f"{name} sources another file")
        elif name.endswith(".gds"):
            if not text.startswith("\x00\x06\x00\x02"):
                fault(f"{name} does not begin with a GDSII header")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="one revision's hand-off folder")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--core-period", type=float, help="core_clk period in ps of every func SDC")
    parser.add_argument("--view-sdc", help="the constraints that the top's views were compared on, "
                        "in place of the top's own SDC")
    args = parser.parse_args()

    faults = []
    manifest_path = os.path.join(args.folder, "README.txt")
    manifest = open(manifest_path).read() if os.path.isfile(manifest_path) else ""
    if not manifest:
        faults.append("README.txt is missing or empty")
    for level in args.levels:
        check_level(args.folder, level, manifest, faults, args.core_period)
    if manifest:
        check_contents(args.folder, args.levels, manifest, faults)
        if "fib_top" in args.levels:
            check_comparisons(args.folder, args.revision, manifest, faults, args.view_sdc)

    for line in faults:
        print(f"handoff: {line}")
    if faults:
        sys.exit(f"handoff: {args.folder} fails, {len(faults)} faults")
    print(f"handoff: {args.folder} complete, {len(args.levels)} levels, "
          f"{sum(len(expected_files(level)) for level in args.levels)} files, "
          f"equal to their sources, top's late and early views compared with flat timing")


if __name__ == "__main__":
    main()
