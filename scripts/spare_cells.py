#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares import CLUSTER_CELLS, cluster_member, is_spare, reach  # noqa: E402

OTHER_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)")
TIE_PINS = {"TIEHI": "H", "TIELO": "L"}
SHOWN = 20


def tie_kind(inst):
    return TIE_PINS.get(inst.getMaster().getName()[:5])


def signal_iterms(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() in ("SIGNAL", "CLOCK") and iterm.getIoType() == io_type]


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def check_inputs(spares):
    """Every spare input on a net driven by one spare tie cell and by nothing else."""
    faults = []
    count = 0
    for inst in spares:
        for iterm in signal_iterms(inst, "INPUT"):
            count += 1
            net = iterm.getNet()
            if net is None:
                faults.append(f"{pin_name(iterm)} is floating")
                continue
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if net.getBTerms() or len(drivers) != 1:
                faults.append(f"{pin_name(iterm)} is on net {net.getName()} with {len(drivers)} drivers "
                              f"and {len(net.getBTerms())} ports")
                continue
            driver = drivers[0].getInst()
            if not is_spare(driver.getName()) or not tie_kind(driver):
                faults.append(f"{pin_name(iterm)} is on net {net.getName()}, driven by {pin_name(drivers[0])} "
                              f"({driver.getMaster().getName()})")
    return count, faults


def check_outputs(spares):
    """Gate and flop outputs open, and tie cells loaded by spare inputs alone."""
    faults = []
    count = 0
    for inst in spares:
        for iterm in signal_iterms(inst, "OUTPUT"):
            count += 1
            net = iterm.getNet()
            if net is None:
                continue
            loads = [other for other in net.getITerms() if other.getId() != iterm.getId()]
            if tie_kind(inst):
                loads = [other for other in loads if not is_spare(other.getInst().getName())]
            ports = [bterm.getName() for bterm in net.getBTerms()]
            if loads or ports:
                names = [pin_name(load) for load in loads[:3]] + ports[:3]
                faults.append(f"{pin_name(iterm)} drives net {net.getName()} to {', '.join(names)}"
                              + (" and more" if len(loads) + len(ports) > len(names) else ""))
    return count, faults


def centre(block, inst):
    box = inst.getBBox()
    scale = block.getDbUnitsPerMicron()
    return (box.xMin() + box.xMax()) / 2.0 / scale, (box.yMin() + box.yMax()) / 2.0 / scale


def main():
    parser = argparse.ArgumentParser(description="Spare cell counts, area, reach and ties of a placed level.")
    parser.add_argument("design", help="placed or routed .odb")
    parser.add_argument("--max-reach", type=float, default=20.0,
                        help="largest Manhattan distance in um from a cell to the farthest cell of its nearest complete cluster")
    args = parser.parse_args()

    try:
        import odb
    except ImportError:
        # odb lives inside OpenROAD's interpreter
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

    if not os.path.isfile(args.design):
        print(f"spare-cells: FAIL no file {args.design}")
        return 1
    db = odb.read_db(odb.dbDatabase.create(), args.design)
    if db is None or db.getChip() is None:
        print(f"spare-cells: FAIL cannot read {args.design}")
        return 1
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    spares = []
    cells = []
    cell_area = 0.0
    spare_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or OTHER_CELLS.match(master.getName()):
            continue
        area = master.getWidth() * master.getHeight() / scale / scale
        if is_spare(inst.getName()):
            spares.append(inst)
            spare_area += area
        else:
            cells.append(inst)
            cell_area += area
    print(f"spare-cells: {block.getName()} in {args.design}")
    if not spares:
        print("spare-cells: FAIL the level has no spare cells")
        return 1

    # counts by cell
    for master, count in sorted(Counter(inst.getMaster().getName() for inst in spares).items()):
        print(f"  {master:<24} {count:>5}")

    # clusters
    clusters = {}
    strays = []
    for inst in spares:
        member = cluster_member(inst.getName())
        if member is None or member[1] not in CLUSTER_CELLS:
            strays.append(inst.getName())
            continue
        clusters.setdefault(member[0], {})[member[1]] = inst
    complete = {name: members for name, members in clusters.items()
                if set(members) == set(CLUSTER_CELLS) and all(inst.isPlaced() for inst in members.values())}
    print(f"spare-cells: {len(spares)} spares in {len(clusters)} clusters of {len(CLUSTER_CELLS)} cells, "
          f"{len(complete)} complete")
    for name in sorted(set(clusters) - set(complete)):
        missing = sorted(set(CLUSTER_CELLS) - set(clusters[name]))
        unplaced = sorted(cell for cell, inst in clusters[name].items() if not inst.isPlaced())
        print(f"spare-cells: {name} is incomplete, missing {' '.join(missing) or 'none'}, "
              f"unplaced {' '.join(unplaced) or 'none'}")
    if strays:
        print(f"spare-cells: {len(strays)} spares outside any cluster's names, first {' '.join(sorted(strays)[:5])}")

    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"spare-cells: spare area {spare_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 of standard cells "
          f"without spares, taps, fill and decap")

    failed = 0
    inputs, faults = check_inputs(spares)
    outputs, output_faults = check_outputs(spares)
    for name, count, found, good in (
            ("ties", inputs, faults, f"{inputs} spare inputs on spare tie nets"),
            ("outputs", outputs, output_faults, f"{outputs} spare outputs drive no load beyond spare inputs")):
        if found:
            failed += 1
            print(f"FAIL {name}: {len(found)} of {count} pins")
            for fault in found[:SHOWN]:
                print(f"  {fault}")
            if len(found) > SHOWN:
                print(f"  {len(found) - SHOWN} more")
        else:
            print(f"PASS {name}: {good}")

    # reach, from each placed cell's centre to the farthest cell of its nearest complete cluster
    placed = [(inst.getName(), *centre(block, inst)) for inst in cells if inst.isPlaced()]
    if not complete:
        failed += 1
        print("FAIL reach: no complete cluster")
    elif not placed:
        failed += 1
        print("FAIL reach: no placed standard cell")
    else:
        members = {name: [centre(block, inst) for inst in cluster.values()] for name, cluster in complete.items()}
        distances = reach(placed, members)
        distance, worst, cluster = distances[0]
        beyond = [item for item in distances if item[0] > args.max_reach]
        summary = f"{distance:.1f} um from {worst} to {cluster}, over {len(placed)} cells, limit {args.max_reach:.1f} um"
        if beyond:
            failed += 1
            print(f"FAIL reach: {summary}, {len(beyond)} cells beyond")
            for distance, name, cluster in beyond[:SHOWN]:
                print(f"  {name} lies {distance:.1f} um from {cluster}")
            if len(beyond) > SHOWN:
                print(f"  {len(beyond) - SHOWN} more")
        else:
            print(f"PASS reach: {summary}")

    print(f"spare-cells: {'FAIL' if failed else 'PASS'}, {3 - failed} of 3 checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
