#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares import is_spare  # noqa: E402

try:
    import odb
except ImportError:
    # odb lives inside OpenROAD's interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# The specification's floorplan and scan targets.
TARGETS = {
    "fib_bank": {
        "utilization": 0.53,
        "max_routing_layer": "M6",
        "supply_pin_layer": "M6",
        "scan_chains": 2,
        "macro_orients": {"R0", "MY"},
    },
    "fib_dispatch": {
        "utilization": 0.52,
        "max_routing_layer": "M6",
        "supply_pin_layer": "M6",
        "scan_chains": 2,
        "macro_orients": set(),
    },
    "fib_top": {
        "utilization": None,
        "max_routing_layer": "M7",
        "supply_pin_layer": "M9",
        "scan_chains": 12,
        "macro_orients": {"R0", "MX", "MY", "R180"},
        "orientation": {"u_bank0": "R0", "u_bank1": "MX", "u_bank2": "MY", "u_bank3": "R180", "u_dispatch": "R0"},
    },
}

# Revision B may add up to 400 cells to a bank, about 0.8 points of its free core area,
# without a new outline, so a level is held to within one point of its target.
TOLERANCE = 0.01
# the top: about 1.6:1, east-west, and no channel or margin over 12 um
ASPECT = (1.55, 1.65)
MAX_CHANNEL = 12.0

# Row pieces narrower than this beside a macro get no well tap.
TAP_GAP_UM = 14.0

# Clock, reset and ring pins of the top sit within this distance of the southwest corner.
CORNER_UM = 30.0


class Failed(Exception):
    pass


class Settings(dict):
    """Flow settings by name, and the file that sets them."""

    def __init__(self, path):
        super().__init__()
        self.path = path


def read_settings(path):
    """The plain 'set name value' lines of a level's settings.tcl, with $name substituted."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        elif value.startswith("[") or value.startswith('"'):
            continue
        settings[match.group(1)] = re.sub(r"\$(\w+)", lambda m: settings.get(m.group(1), m.group(0)), value)
    return settings


def load(path, lefs):
    for name in [path] + lefs:
        if not os.path.isfile(name):
            raise SystemExit(f"FAIL load: no file {name}")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        db = odb.read_db(db, path)
    else:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    if db is None or db.getChip() is None:
        raise SystemExit(f"FAIL load: cannot read {path}")
    return db.getChip().getBlock()


def kit_lefs():
    lefs = [f"{KIT}/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{KIT}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
    return lefs


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_text(block, box):
    return f"({um(block, box.xMin()):.3f} {um(block, box.yMin()):.3f}) ({um(block, box.xMax()):.3f} {um(block, box.yMax()):.3f})"


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def signal_pins(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def setting(settings, name, level):
    if name not in settings:
        raise Failed(f"{settings.path} sets no {name}")
    return settings[name]


def check_utilization(block, settings, level):
    target = TARGETS[level]["utilization"]
    if target is not None:
        planned = float(setting(settings, "utilization", level))
        if abs(planned - target) > 1e-6:
            raise Failed(f"the flow plans {100 * planned:.1f}%, the target is {100 * target:.1f}%")
    if block is None:
        return "no target" if target is None else f"the flow plans {100 * target:.1f}%"
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    macro_area = 0.0
    cell_area = 0.0
    spare_area = 0.0
    spares = 0
    tree = False
    for inst in block.getInsts():
        master = inst.getMaster()
        width, height = um(block, master.getWidth()), um(block, master.getHeight())
        if master.isBlock():
            box = inst.getBBox()
            dx = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
            dy = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
            if dx > 0 and dy > 0:
                macro_area += um(block, dx) * um(block, dy)
            continue
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        if is_spare(inst.getName()):
            spare_area += width * height
            spares += 1
            continue
        tree = tree or inst.getName().startswith(("clkbuf", "clkload"))
        cell_area += width * height
    utilization = cell_area / (core_area - macro_area)
    figures = f"{cell_area:.1f} um2 of cells over {core_area - macro_area:.1f} um2 = {100 * utilization:.1f}%"
    # spares are measured apart from the target
    apart = f", {spares} spare cells of {spare_area:.1f} um2 apart" if spares else ""
    if target is None:
        return f"{figures}{apart}; the level has no target"
    if tree:
        if abs(utilization - target) > TOLERANCE:
            raise Failed(f"{figures}{apart}, target {100 * target:.1f}% +-{100 * TOLERANCE:.0f}")
        return f"{figures}{apart}, target {100 * target:.1f}% +-{100 * TOLERANCE:.0f}"
    # Before the clock tree the core holds the synthesized cells, their scan swap and the
    # taps, but not yet the tree, the hold buffers or repair: between the sizing basis and
    # the target.
    growth = float(setting(settings, "growth", level))
    low, high = target / growth - TOLERANCE, target + TOLERANCE
    if not low <= utilization <= high:
        raise Failed(f"{figures}{apart} before the clock tree, planned {100 * low:.1f}% to {100 * high:.1f}%")
    return f"{figures}{apart} before the clock tree, planned {100 * low:.1f}% to {100 * high:.1f}%"


def covered(block, box, rects):
    """True if every point of box on a 0.25 um grid lies in one of rects."""
    step = int(0.25 * block.getDbUnitsPerMicron())
    x = box.xMin() + step // 2
    while x < box.xMax():
        y = box.yMin() + step // 2
        while y < box.yMax():
            if not any(r.xMin() <= x <= r.xMax() and r.yMin() <= y <= r.yMax() for r in rects):
                return False
            y += step
        x += step
    return True


def tapped(block, strip):
    """True if every row that crosses strip has a well tap inside it."""
    taps = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP"]
    for row in block.getRows():
        r = row.getBBox()
        if r.yMax() <= strip.yMin() or r.yMin() >= strip.yMax() or r.xMax() <= strip.xMin() or r.xMin() >= strip.xMax():
            continue
        if not any(t.yMin() >= r.yMin() and t.yMax() <= r.yMax() and strip.xMin() <= t.xMin() and t.xMax() <= strip.xMax()
                   for t in taps):
            return False
    return True


def check_keepouts(block, settings, level):
    if not TARGETS[level]["macro_orients"]:
        return "no macros"
    halo_x = float(setting(settings, "macro_halo_x", level))
    halo_y = float(setting(settings, "macro_halo_y", level))
    if halo_x <= 0 or halo_y <= 0:
        raise Failed(f"the flow sets no halo (x {halo_x}, y {halo_y})")
    if block is None:
        return f"halos of {halo_x} x {halo_y} um"
    found = macros(block)
    if not found:
        raise Failed("the level has no macros placed")
    dbu = block.getDbUnitsPerMicron()
    hx, hy = int(round(halo_x * dbu)) - 1, int(round(halo_y * dbu)) - 1
    faults = []
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    for inst in found:
        box = inst.getBBox()
        keep = odb.Rect(box.xMin() - hx, box.yMin() - hy, box.xMax() + hx, box.yMax() + hy)
        for row in block.getRows():
            r = row.getBBox()
            if r.xMin() < keep.xMax() and keep.xMin() < r.xMax() and r.yMin() < keep.yMax() and keep.yMin() < r.yMax():
                faults.append(f"row {row.getName()} enters the halo of {inst.getName()}")
                break
        for cell in cells:
            c = cell.getBBox()
            if c.xMin() < keep.xMax() and keep.xMin() < c.xMax() and c.yMin() < keep.yMax() and keep.yMin() < c.yMax():
                faults.append(f"{cell.getName()} sits in the halo of {inst.getName()}")
                break

    # Rows run east-west, so a gap under 14 um west or east of a macro, up to the next
    # macro or the core edge, leaves row pieces that tapcell does not serve: it must be
    # blocked, or the flow must have put a tap in each of its rows.
    hard = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    core = block.getCoreArea()
    for inst in found:
        box = inst.getBBox()
        strips = [odb.Rect(core.xMin(), box.yMin(), box.xMin(), box.yMax()),
                  odb.Rect(box.xMax(), box.yMin(), core.xMax(), box.yMax())]
        for other in found:
            o = other.getBBox()
            low, high = max(box.yMin(), o.yMin()), min(box.yMax(), o.yMax())
            if other is inst or low >= high:
                continue
            if o.xMax() <= box.xMin():
                strips.append(odb.Rect(o.xMax(), low, box.xMin(), high))
            elif o.xMin() >= box.xMax():
                strips.append(odb.Rect(box.xMax(), low, o.xMin(), high))
        for strip in strips:
            crossed = [o for o in found if o is not inst and o.getBBox().xMin() < strip.xMax() and strip.xMin() < o.getBBox().xMax()
                       and o.getBBox().yMin() < strip.yMax() and strip.yMin() < o.getBBox().yMax()]
            if crossed or not 0 < strip.dx() < TAP_GAP_UM * dbu:
                continue
            if not covered(block, strip, hard) and not tapped(block, strip):
                faults.append(f"the {um(block, strip.dx()):.2f} um gap beside {inst.getName()} {box_text(block, strip)} "
                              f"is neither under a hard blockage nor tapped in every row")
    if faults:
        raise Failed("; ".join(faults[:8]) + (f"; {len(faults) - 8} more" if len(faults) > 8 else ""))
    return f"{len(found)} macros with halos of {halo_x} x {halo_y} um, narrow gaps blocked"


def side_of(block, box):
    die = block.getDieArea()
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides


def check_pin_sides(block, settings, level):
    faults = []
    pins = {}
    for bterm in signal_pins(block):
        boxes = pin_boxes(bterm)
        if not boxes:
            faults.append(f"{bterm.getName()} is not placed")
            continue
        pins[bterm.getName()] = boxes[0]

    def expect(pattern, side, layer=None, span=None, axis="y"):
        names = [name for name in pins if re.match(pattern, name)]
        if not names:
            faults.append(f"no pin matches {pattern}")
        for name in names:
            box = pins[name]
            if side not in side_of(block, box):
                faults.append(f"{name} is on {'/'.join(side_of(block, box)) or 'no edge'}, expected {side}")
            elif layer and box.getTechLayer().getName() != layer:
                faults.append(f"{name} is on {box.getTechLayer().getName()}, expected {layer}")
            elif span:
                centre = (box.yMin() + box.yMax()) // 2 if axis == "y" else (box.xMin() + box.xMax()) // 2
                if not span[0] <= centre <= span[1]:
                    faults.append(f"{name} at {um(block, centre):.3f} um lies outside {um(block, span[0]):.3f} to {um(block, span[1]):.3f}")
        return names

    if level == "fib_bank":
        expect(r".*", "east", "M4")
        clock = pins.get("core_clk")
        if clock is None:
            faults.append("no core_clk pin")
        else:
            top = max(b.yMax() for n, b in pins.items() if n != "core_clk")
            if clock.yMin() < top:
                faults.append("core_clk is not the northernmost pin of the east edge")
    elif level == "fib_dispatch":
        expect(r"(probe|resp|credit)[01]_", "west")
        expect(r"(probe|resp|credit)[23]_", "east")
        expect(r"(req|rsp)_", "west")
    elif level == "fib_top":
        lower, upper = block.findInst("u_bank0"), block.findInst("u_bank1")
        dispatch = block.findInst("u_dispatch")
        if None in (lower, upper, dispatch):
            raise Failed("the partitions u_bank0, u_bank1 and u_dispatch are needed to judge the pin sides")
        channel = (lower.getBBox().yMax(), upper.getBBox().yMin())
        expect(r"(req|rsp)_", "west", span=channel)
        reach = int(float(setting(settings, "dispatch_channel", level)) * block.getDbUnitsPerMicron())
        below = (dispatch.getBBox().xMin() - reach, dispatch.getBBox().xMax() + reach)
        expect(r"upd_", "south", span=below, axis="x")
        corner = (block.getDieArea().xMin(), block.getDieArea().xMin() + int(CORNER_UM * block.getDbUnitsPerMicron()))
        expect(r"(ring_in|ring_out|core_clk$|ring_clk$|core_rst_n$|ring_rst_n$)", "south", span=corner, axis="x")
        expect(r"scan_", "south")
        clock = pins.get("core_clk")
        if clock is not None and any(b.xMin() < clock.xMin() for n, b in pins.items() if "south" in side_of(block, b) and n != "core_clk"):
            faults.append("core_clk is not the south pin nearest the southwest corner")
    if faults:
        raise Failed("; ".join(faults[:8]) + (f"; {len(faults) - 8} more" if len(faults) > 8 else ""))
    return f"{len(pins)} signal pins on their edges"


def check_orientation(block, settings, level):
    target = TARGETS[level]
    allowed = set(setting(settings, "macro_orients", level).split()) if "macro_orients" in settings else set()
    if allowed - target["macro_orients"]:
        raise Failed(f"the flow allows {' '.join(sorted(allowed - target['macro_orients']))}")
    if block is None:
        return f"the flow allows {' '.join(sorted(allowed)) or 'no macro'}"
    found = macros(block)
    if not found:
        return "no macros"
    faults = []
    core = block.getCoreArea()
    for inst in found:
        orient = inst.getOrient()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{inst.getName()} is not fixed")
        if level == "fib_top":
            expected = target["orientation"].get(inst.getName())
            if orient != expected:
                faults.append(f"{inst.getName()} is {orient}, expected {expected}")
        else:
            if orient not in target["macro_orients"]:
                faults.append(f"{inst.getName()} is {orient}, allowed {' '.join(sorted(target['macro_orients']))}")
            if inst.getBBox().yMin() != core.yMin():
                faults.append(f"{inst.getName()} is {um(block, inst.getBBox().yMin() - core.yMin()):.3f} um off the south core edge")
    if faults:
        raise Failed("; ".join(faults))
    return f"{len(found)} macros in place"


def clock_root(iterm):
    """The port at the root of a clock pin, through buffers, inverters and clock gates."""
    seen = 0
    net = iterm.getNet()
    while net is not None and seen < 64:
        seen += 1
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [it for it in inst.getITerms() if it.isInputSignal() and it.getNet() is not None]
        clock = [it for it in inputs if it.getMTerm().getName() in ("CLK", "A")]
        if not clock:
            return f"{inst.getName()}/{drivers[0].getMTerm().getName()}"
        net = clock[0].getNet()
    return None


def source_of(net):
    """The cell or port that drives net, through buffers and inverters."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0]
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
            return inst
        inputs = [it for it in inst.getITerms() if it.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def check_scan(block, settings, level):
    count = TARGETS[level]["scan_chains"]
    names = {bterm.getName() for bterm in block.getBTerms()}
    missing = ["scan_en"] if "scan_en" not in names else []
    for way in ("scan_in", "scan_out"):
        missing += [f"{way}[{i}]" for i in range(count) if f"{way}[{i}]" not in names]
        extra = [n for n in names if n.startswith(way + "[") and int(n[len(way) + 1:-1]) >= count]
        if extra:
            raise Failed(f"{len(extra)} {way} ports beyond the {count} chains declared, first {extra[0]}")
    if missing:
        raise Failed(f"scan ports missing: {' '.join(missing[:6])}")

    # clock gates and lockup latches need no scan twin
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()]
    plain = [inst for inst in flops if not inst.getMaster().getName().startswith(("SDF", "ICG", "DLL"))]
    if plain:
        raise Failed(f"{len(plain)} flops without scan, first {plain[0].getName()} ({plain[0].getMaster().getName()})")
    # a spare flop's scan input is tied, which would read as stitched
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF") and not is_spare(inst.getName())]
    spares = len([inst for inst in flops if is_spare(inst.getName())])
    apart = f", {spares} spare flops apart" if spares else ""

    # Until the chains are stitched each scan flop shifts from its own output, possibly
    # through repair buffers.
    stitched = [inst for inst in scan if source_of(inst.findITerm("SI").getNet()) not in (inst, None)]
    if not stitched:
        return f"{count} chains declared, {len(scan)} scan flops{apart}, chains not stitched yet"

    by_si = {}
    for inst in scan:
        net = inst.findITerm("SI").getNet()
        if net is not None:
            by_si.setdefault(net.getName(), []).append(inst)
    faults = []
    for chain in range(count):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet()
        domains = set()
        length = 0
        while net is not None and length <= len(scan):
            follow = [it for it in net.getITerms() if it.getMTerm().getName() == "SI" and it.getInst().getMaster().getName().startswith("SDF")]
            if not follow:
                through = [it for it in net.getITerms() if it.isInputSignal() and it.getInst().getMaster().getName().startswith(("BUF", "INV", "DLL", "DHL"))]
                if not through:
                    break
                outputs = [it for it in through[0].getInst().getITerms() if it.isOutputSignal()]
                net = outputs[0].getNet() if outputs else None
                continue
            inst = follow[0].getInst()
            length += 1
            domains.add(clock_root(inst.findITerm("CLK")))
            outputs = [it for it in inst.getITerms() if it.isOutputSignal()]
            net = outputs[0].getNet() if outputs else None
        if len(domains) > 1:
            faults.append(f"chain {chain} mixes clocks {' '.join(sorted(str(d) for d in domains))}")
    if faults:
        raise Failed("; ".join(faults))
    return f"{count} chains, {len(stitched)} of {len(scan)} scan flops stitched{apart}, one clock per chain"


def wire_layers(net):
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer())


def check_layers(block, settings, level):
    target = TARGETS[level]
    layer = setting(settings, "max_routing_layer", level)
    if layer != target["max_routing_layer"]:
        raise Failed(f"the flow routes up to {layer}, the target is {target['max_routing_layer']}")
    if block is None:
        return f"the flow routes up to {layer}"
    tech = block.getDataBase().getTech()
    top = tech.findLayer(layer).getRoutingLevel()
    faults = []
    supplies = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
    if not supplies:
        raise Failed("no supply pins yet")
    for bterm in supplies:
        layers = {box.getTechLayer().getName() for box in pin_boxes(bterm)}
        if layers != {target["supply_pin_layer"]}:
            faults.append(f"supply pin {bterm.getName()} on {' '.join(sorted(layers)) or 'no layer'}, expected {target['supply_pin_layer']}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        high = {layer for layer in wire_layers(net) if layer.getRoutingLevel() > top}
        if high:
            faults.append(f"net {net.getName()} is routed on {' '.join(sorted(l.getName() for l in high))}")
    for bterm in signal_pins(block):
        for box in pin_boxes(bterm):
            if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > top:
                faults.append(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}")
    if faults:
        raise Failed("; ".join(faults[:8]) + (f"; {len(faults) - 8} more" if len(faults) > 8 else ""))
    return f"signals up to {layer}, supply pins on {target['supply_pin_layer']}"


def check_outline(block, settings, level):
    if level != "fib_top":
        return "partitions have no outline target"
    if block is None:
        return "needs a placed design"
    die = block.getDieArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    aspect = width / height
    faults = []
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        faults.append(f"aspect {aspect:.3f}:1, planned {ASPECT[0]:.2f} to {ASPECT[1]:.2f}")
    # gaps between neighbouring partitions and between a partition and the die edge, taken
    # along each axis where their boxes overlap on the other
    boxes = [(inst.getName(), inst.getBBox()) for inst in macros(block)]
    boxes.append(("west edge", odb.Rect(die.xMin() - 1, die.yMin(), die.xMin(), die.yMax())))
    boxes.append(("east edge", odb.Rect(die.xMax(), die.yMin(), die.xMax() + 1, die.yMax())))
    boxes.append(("south edge", odb.Rect(die.xMin(), die.yMin() - 1, die.xMax(), die.yMin())))
    boxes.append(("north edge", odb.Rect(die.xMin(), die.yMax(), die.xMax(), die.yMax() + 1)))
    widest = 0.0
    for name_a, a in boxes:
        for name_b, b in boxes:
            if name_a >= name_b:
                continue
            for low, high, overlap in ((a.xMax(), b.xMin(), min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin())),
                                       (b.xMax(), a.xMin(), min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin())),
                                       (a.yMax(), b.yMin(), min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin())),
                                       (b.yMax(), a.yMin(), min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()))):
                if not overlap or high < low:
                    continue
                gap = um(block, high - low)
                # only nearest neighbours: no third box may stand in the gap
                if any(name not in (name_a, name_b) and box_between(box, a, b) for name, box in boxes):
                    continue
                widest = max(widest, gap)
                if gap > MAX_CHANNEL + 1e-6:
                    faults.append(f"{gap:.3f} um between {name_a} and {name_b}")
    if faults:
        raise Failed("; ".join(faults))
    return f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}:1, widest channel {widest:.3f} um"


def box_between(box, a, b):
    """True if box stands in the gap between a and b, on either axis."""
    gap_x = (min(a.xMax(), b.xMax()), max(a.xMin(), b.xMin()))
    gap_y = (min(a.yMax(), b.yMax()), max(a.yMin(), b.yMin()))
    span_x = (max(a.xMin(), b.xMin()), min(a.xMax(), b.xMax()))
    span_y = (max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax()))
    across = gap_x[1] > gap_x[0] and box.xMax() > gap_x[0] and box.xMin() < gap_x[1] \
        and box.yMax() > span_y[0] and box.yMin() < span_y[1]
    up = gap_y[1] > gap_y[0] and box.yMax() > gap_y[0] and box.yMin() < gap_y[1] \
        and box.xMax() > span_x[0] and box.xMin() < span_x[1]
    return across or up


CHECKS = [
    ("utilization", check_utilization),
    ("keepouts", check_keepouts),
    ("pin_sides", check_pin_sides),
    ("macro_orientation", check_orientation),
    ("scan", check_scan),
    ("routing_layers", check_layers),
    ("outline", check_outline),
]
SETTINGS_CHECKS = ("utilization", "keepouts", "macro_orientation", "routing_layers")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("design", nargs="?", help="placed .odb, or .def with --lef; without it only the flow settings are judged")
    parser.add_argument("--settings", help="default: flow/LEVEL/settings.tcl")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF for a DEF")
    args = parser.parse_args()

    settings_path = args.settings or f"flow/{args.level}/settings.tcl"
    try:
        # the common flow's defaults, then the level's own settings
        settings = Settings(settings_path)
        settings.update({name: value for name, value in read_settings("flow/common/flow.tcl").items()
                         if name in ("macro_orients",)})
        settings.update(read_settings(settings_path))
    except OSError as error:
        print(f"FAIL settings: {error}")
        return 1
    block = load(args.design, kit_lefs() + args.lef) if args.design else None
    checks = CHECKS if block is not None else [(name, check) for name, check in CHECKS if name in SETTINGS_CHECKS]
    if block is None:
        print(f"settings of {args.level} only: pin sides and scan need a placed design")

    failed = 0
    for name, check in checks:
        try:
            print(f"PASS {name}: {check(block, settings, args.level)}")
        except Failed as fault:
            print(f"FAIL {name}: {fault}")
            failed += 1
        except Exception as error:  # a check that cannot run fails
            print(f"FAIL {name}: could not run ({type(error).__name__}: {error})")
            failed += 1
    print(f"floorplan: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
