import os
import re
import sys
import tomllib

import odb

# TARGETS
# From the requirements (Targets, Floorplan) and the plan (Floorplan, Power,
# Clocks, resets and test). Utilization is held within TOLERANCE points.
TOLERANCE = 2.0
SLVT_LIMIT = 32.0
TARGETS = {
    "bind_pipe": {
        "utilization": 54.0,
        "max_layer": "M6",
        "supply_layer": "M6",
        "chains": {"clk": list(range(0, 8))},
    },
    "acamar_nat": {
        "utilization": 48.0,
        "max_layer": "M7",
        "supply_layer": "M9",
        "chains": {"clk": list(range(32, 40)), "ref_clk": [40]},
        "channel": 12.0,
        "long_side": "east-west",
    },
}
PIPE_PLACES = {"u_pipe0": ("west", "north", "R0"), "u_pipe1": ("west", "south", "MX"),
               "u_pipe2": ("east", "north", "R0"), "u_pipe3": ("east", "south", "MX")}
TOP_PINS = {
    "west": (("us_in_", "ds_in_", "thru_in_"), ("M4", "M6")),
    "east": (("us_out_", "ds_out_", "frag_", "thru_out_"), ("M4", "M6")),
    "north": (("clk", "ref_clk", "pipe_pwr_good", "punt_"), ("M5", "M7")),
    "south": (("rst_n", "ref_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"), ("M5", "M7")),
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []
pending = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# A miss that stands in signoff/pending under utilization/LEVEL is printed
# as pending and does not fail the check.
def pending_keys(path="signoff/pending"):
    with open(path) as stream:
        return {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}


# FLOW SETTINGS
def read_settings(*paths):
    settings = {}
    pattern = re.compile(r"^([A-Z_][A-Z0-9_]*)\s*(:=|\?=|\+=|=)\s*(.*)$")
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = pattern.match(line.strip())
                if not match:
                    continue
                name, operator, value = match.groups()
                value = re.sub(r"\$\((\w+)\)", lambda ref: settings.get(ref.group(1), ""), value)
                if operator == "+=":
                    settings[name] = (settings.get(name, "") + " " + value).strip()
                elif operator != "?=" or name not in settings:
                    settings[name] = value
    return settings


def microns(value):
    return value / 1000.0


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def grown(box, margin):
    return odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


def edge_of(box, die):
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return None


def pin_centres(inst):
    centres = []
    for term in inst.getITerms():
        if term.getSigType() in ("POWER", "GROUND") or not term.getMTerm().getMPins():
            continue
        box = term.getBBox()
        centres.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    return centres


def signal_pin_side(inst):
    # The side of the placed outline nearest to the signal pins.
    box = inst.getBBox()
    centres = pin_centres(inst)
    if not centres:
        return None
    middle = sum(x for x, _ in centres) / len(centres)
    return "west" if middle - box.xMin() < box.xMax() - middle else "east"


def spine_side(inst):
    box = inst.getBBox()
    centres = pin_centres(inst)
    if not centres:
        return None
    middle = sum(y for _, y in centres) / len(centres)
    return "south" if middle - box.yMin() < box.yMax() - middle else "north"


# AREA
def check_utilization(block, target):
    core = block.getCoreArea()
    area = 0
    slvt = 0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight()
        if master.getType() == "CORE":
            cells += 1
            slvt += master.getName().endswith("_SL")
    utilization = 100.0 * area / (core.dx() * core.dy())
    print(f"utilization {utilization:.1f}% (target {target:g}% +/- {TOLERANCE:g}), "
          f"SLVT {100.0 * slvt / max(cells, 1):.1f}% of {cells} cells (limit {SLVT_LIMIT:g}%)")
    message = f"utilization {utilization:.1f}% is not within {TOLERANCE:g} of {target:g}%"
    if abs(utilization - target) > TOLERANCE and f"utilization/{block.getName()}" in pending_keys():
        pending.append(message)
    else:
        check(abs(utilization - target) <= TOLERANCE, message)
    check(cells and 100.0 * slvt / cells <= SLVT_LIMIT, f"SLVT share {100.0 * slvt / max(cells, 1):.1f}% over {SLVT_LIMIT:g}%")


# OUTLINE
def check_outline(block, target):
    die = block.getDieArea()
    print(f"outline {microns(die.dx()):.3f} x {microns(die.dy()):.3f} um")
    if target.get("long_side") == "east-west":
        check(die.dx() > die.dy(), f"outline is {microns(die.dx()):.3f} wide and {microns(die.dy()):.3f} tall, "
                                   "but its long side must run east-west")


# MACROS
def check_keepouts(block, macros, halo, legal):
    rows = list(block.getRows())
    for inst in macros:
        zone = grown(inst.getBBox(), halo - 1)
        for row in rows:
            if overlaps(row.getBBox(), zone):
                failures.append(f"row {row.getName()} enters the keep-out of {inst.getName()}")
                break
        if legal:
            for cell in block.getInsts():
                if cell.getMaster().getType() == "CORE" and overlaps(cell.getBBox(), zone):
                    failures.append(f"cell {cell.getName()} lies in the keep-out of {inst.getName()}")
                    break
    print(f"keep-outs: {len(macros)} macros, {halo / 1000:g} um, rows checked{', cells checked' if legal else ''}")


def check_way_macros(block, settings):
    core = block.getCoreArea()
    rams = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["WAY_MACRO"]]
    rams.sort(key=lambda inst: inst.getBBox().xMin())
    check(len(rams) == 8, f"{len(rams)} way macros, 8 expected")
    row_height = list(block.getRows())[0].getSite().getHeight()
    for inst in rams:
        box = inst.getBBox()
        check(core.yMax() - box.yMax() < row_height, f"{inst.getName()} is not flush with the outer (north) edge")
    for index in range(0, len(rams) - 1, 2):
        first, second = rams[index], rams[index + 1]
        check(first.getOrient() == "MY" and second.getOrient() == "R0",
              f"way pair {first.getName()} {first.getOrient()} / {second.getName()} {second.getOrient()} is not MY / R0")
        check(signal_pin_side(first) == "east" and signal_pin_side(second) == "west",
              f"pins of {first.getName()} and {second.getName()} do not face their channel")
        channel = second.getBBox().xMin() - first.getBBox().xMax()
        check(channel > 2 * float(settings["MACRO_HALO"]) * 1000,
              f"channel between {first.getName()} and {second.getName()} is {microns(channel):.2f} um")
    check(rams and rams[0].getBBox().xMin() == core.xMin(), "first way macro is not flush with the core's west edge")
    print(f"way macros: {len(rams)} in {len(rams) // 2} MY/R0 pairs along the north edge")


def check_pipes(block, target):
    die = block.getDieArea()
    pipes = {}
    for inst in block.getInsts():
        name = re.sub(r"^.*[./]", "", inst.getName())
        if name in PIPE_PLACES:
            pipes[name] = inst
    check(len(pipes) == 4, f"found pipes {sorted(pipes)}, expected u_pipe0 to u_pipe3")
    middle_x = (die.xMin() + die.xMax()) / 2
    middle_y = (die.yMin() + die.yMax()) / 2
    for name, inst in sorted(pipes.items()):
        side, level, orient = PIPE_PLACES[name]
        box = inst.getBBox()
        check(("west" if box.xMax() <= middle_x else "east") == side and
              ("south" if box.yMax() <= middle_y else "north") == level,
              f"{name} is not at the {level}-{side}")
        check(inst.getOrient() == orient, f"{name} is {inst.getOrient()}, expected {orient}")
        facing = "south" if level == "north" else "north"
        check(spine_side(inst) == facing, f"{name} does not face its pins to the spine")
        rail = "VDD_PIPE" if side == "east" else "VDD"
        supply = inst.findITerm("VDD").getNet()
        check(supply is not None and supply.getName() == rail, f"{name} VDD pin is not on {rail}")
    for level in ("north", "south"):
        west = pipes.get("u_pipe0" if level == "north" else "u_pipe1")
        east = pipes.get("u_pipe2" if level == "north" else "u_pipe3")
        if west and east:
            channel = microns(east.getBBox().xMin() - west.getBBox().xMax())
            check(abs(channel - target["channel"]) < 0.001, f"{level} channel is {channel:.3f} um, not {target['channel']:g}")
            print(f"{level} channel {channel:.3f} um")


# PINS
def check_pins(block, level, settings, target):
    die = block.getDieArea()
    limit = LAYER_ORDER.index(target["max_layer"])
    supply_layers = set()
    sides = {}
    for term in block.getBTerms():
        name = term.getName()
        pins = list(term.getBPins())
        if not check(pins, f"port {name} has no pin"):
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if term.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer)
                    continue
                side = edge_of(box, die)
                sides[name] = side
                check(LAYER_ORDER.index(layer) <= limit, f"pin {name} on {layer}, above {target['max_layer']}")
                if level == "bind_pipe":
                    check(side == "south", f"pin {name} is on the {side} edge, not the spine-facing (south) edge")
                    check(layer == "M5", f"pin {name} is on {layer}, not M5")
                else:
                    expected = [edge for edge, (prefixes, _) in TOP_PINS.items()
                                if any(name == p or name.startswith(p + ("" if p.endswith("_") else "[")) for p in prefixes)]
                    if check(len(expected) == 1, f"pin {name} belongs to no edge"):
                        edge = expected[0]
                        check(side == edge, f"pin {name} is on the {side} edge, not {edge}")
                        check(layer in TOP_PINS[edge][1], f"pin {name} is on {layer}, not {'/'.join(TOP_PINS[edge][1])}")
    check(supply_layers == {target["supply_layer"]}, f"supply pins on {sorted(supply_layers)}, expected {target['supply_layer']}")
    if level == "acamar_nat":
        check_top_pin_spans(block, settings)
    counts = {}
    for side in sides.values():
        counts[side] = counts.get(side, 0) + 1
    print(f"pins: {counts}, supply on {sorted(supply_layers)}")


def check_top_pin_spans(block, settings):
    # East and west pins stay within the spine, north and south pins within the channel mouths.
    pipes = [inst for inst in block.getInsts() if inst.getMaster().getName() == "bind_pipe"]
    if not pipes:
        return
    north_low = min(inst.getBBox().yMin() for inst in pipes if inst.getBBox().yMin() > block.getDieArea().dy() / 2)
    south_high = max(inst.getBBox().yMax() for inst in pipes if inst.getBBox().yMax() < block.getDieArea().dy() / 2)
    west_high = max(inst.getBBox().xMax() for inst in pipes if inst.getBBox().xMax() < block.getDieArea().dx() / 2)
    east_low = min(inst.getBBox().xMin() for inst in pipes if inst.getBBox().xMin() > block.getDieArea().dx() / 2)
    die = block.getDieArea()
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                side = edge_of(box, die)
                if side in ("west", "east"):
                    check(south_high <= box.yMin() and box.yMax() <= north_low, f"pin {term.getName()} lies outside the spine's height")
                elif side in ("north", "south") and term.getSigType() not in ("POWER", "GROUND"):
                    check(west_high <= box.xMin() and box.xMax() <= east_low, f"pin {term.getName()} lies outside the channel mouth")


# SCAN
def through_buffers(net):
    # The loads of a net, looking through buffers and inverters that repair added.
    loads = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            if master.startswith(("BUF", "INV", "HB")):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
            else:
                loads.append(term)
        for term in current.getBTerms():
            loads.append(term)
    return loads


def scan_mux(inst):
    # The AO22 that drives a plain flop's D, if any.
    net = inst.findITerm("D").getNet() if inst.findITerm("D") else None
    drivers = [term for term in net.getITerms() if term.isOutputSignal()] if net else []
    if len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("AO22"):
        return drivers[0].getInst()
    return None


def inversions_from(port, net):
    # Inverters between a port and this net, back through buffers and inverters, or None.
    parity = 0
    for _ in range(64):
        if net is None:
            return None
        if any(term.getName() == port for term in net.getBTerms()):
            return parity
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "INV", "HB")):
            return None
        inst = drivers[0].getInst()
        parity ^= inst.getMaster().getName().startswith("INV")
        net = inst.findITerm("A").getNet()
    return None


def check_scan(block, target):
    flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or master.isBlock():
            continue
        if any(mterm.getName() in ("CLK",) for mterm in master.getMTerms()) and master.getName().startswith(("DFF", "SDF", "DHL", "DLL")):
            flops.append(inst)

    # No ASAP7 scan flop has an asynchronous reset, so the reset synchronizers' flops keep their
    # master and take an AO22 ahead of D, which passes A2 (the scan input) while scan_en is high.
    muxes = {}
    for inst in flops:
        if not inst.getMaster().getName().startswith(("SDFH", "SDFL")) and scan_mux(inst) is not None:
            muxes[inst.getName()] = scan_mux(inst)
    plain = [inst.getName() for inst in flops
             if not inst.getMaster().getName().startswith(("SDFH", "SDFL")) and inst.getName() not in muxes]
    check(not plain, f"{len(plain)} flops are not scan flops, first {plain[:3]}")
    flops = [inst for inst in flops if inst.getName() not in set(plain)]
    wrong_select = [name for name, mux in sorted(muxes.items())
                    if inversions_from("scan_en", mux.findITerm("A1").getNet()) != 0
                    or inversions_from("scan_en", mux.findITerm("B1").getNet()) != 1]
    check(not wrong_select, f"{len(wrong_select)} muxed flops whose mux does not pass A2 on scan_en, first {wrong_select[:3]}")
    mux_flops = {mux.getName(): block.findInst(name) for name, mux in muxes.items()}

    # The clamp register's flops take scan_en through an AND2 with test_mode.
    enable = block.findBTerm("scan_en").getNet()
    test_loads = {term.getInst().getName() for term in through_buffers(block.findBTerm("test_mode").getNet())
                  if hasattr(term, "getInst")}
    enable_loads = through_buffers(enable)
    for term in list(enable_loads):
        inst = term.getInst() if hasattr(term, "getInst") else None
        if inst is not None and inst.getMaster().getName().startswith("AND2") and inst.getName() in test_loads:
            enable_loads += through_buffers(inst.findITerm("Y").getNet())
    enabled = {term.getInst().getName() for term in enable_loads if hasattr(term, "getInst") and term.getMTerm().getName() == "SE"}
    missing_enable = [inst.getName() for inst in flops if inst.getName() not in enabled and inst.getName() not in muxes]
    check(not missing_enable, f"{len(missing_enable)} scan flops without scan_en on SE, first {missing_enable[:3]}")

    chained = set()
    lengths = {}
    for clock, numbers in target["chains"].items():
        for number in numbers:
            term = block.findBTerm(f"scan_in[{number}]")
            if not check(term is not None, f"no port scan_in[{number}]"):
                continue
            net = term.getNet()
            length = 0
            ended = False
            while net is not None and length <= len(flops):
                loads = through_buffers(net)
                if any(not hasattr(load, "getInst") and load.getName() == f"scan_out[{number}]" for load in loads):
                    ended = True
                    break
                nexts = [load.getInst() for load in loads if hasattr(load, "getInst") and load.getMTerm().getName() == "SI"]
                nexts += [mux_flops[load.getInst().getName()] for load in loads if hasattr(load, "getInst")
                          and load.getMTerm().getName() == "A2" and load.getInst().getName() in mux_flops]
                if len(nexts) != 1:
                    failures.append(f"chain {number} forks or breaks after {length} flops ({len(nexts)} next)")
                    break
                flop = nexts[0]
                if flop.getName() in chained:
                    failures.append(f"chain {number} reaches {flop.getName()} twice")
                    break
                chained.add(flop.getName())
                length += 1
                net = flop.findITerm("QN").getNet()
            check(ended, f"chain {number} does not reach scan_out[{number}]")
            lengths[number] = length
    unchained = len(flops) - len(chained)
    check(unchained == 0, f"{unchained} scan flops are in no chain")
    print(f"scan: {len(flops)} scan flops ({len(muxes)} behind a scan mux), {len(plain)} other flops, chains " +
          ", ".join(f"{number}: {length}" for number, length in sorted(lengths.items())))


# ROUTING LAYERS
def check_layers(level, settings, target):
    limits_path = os.path.join("signoff", f"{level}.limits.toml")
    with open(limits_path, "rb") as stream:
        limits = tomllib.load(stream)
    routing = limits.get("routing", {})
    check(routing.get("top_layer") == target["max_layer"], f"{limits_path} gives top_layer {routing.get('top_layer')}")
    check(settings.get("MAX_LAYER") == target["max_layer"], f"flow routes {level} to {settings.get('MAX_LAYER')}, not {target['max_layer']}")
    print(f"routing: flow to {settings.get('MAX_LAYER')}, limit {routing.get('top_layer')}")


def main():
    level, path = sys.argv[1], sys.argv[2]
    legal = "--legal" in sys.argv[3:]
    target = TARGETS[level]
    settings = read_settings("flow/settings.mk", f"flow/{level}.mk")

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    print(f"{level}: {path}")
    check_outline(block, target)
    check_utilization(block, target["utilization"])
    check(float(settings.get("UTILIZATION_PCT", "0")) == target["utilization"], "flow setting UTILIZATION_PCT differs from the target")
    check_keepouts(block, macros, int(float(settings["MACRO_HALO"]) * 1000), legal)
    if level == "bind_pipe":
        check_way_macros(block, settings)
    else:
        check_pipes(block, target)
    check_pins(block, level, settings, target)
    check_scan(block, target)
    check_layers(level, settings, target)

    for failure in failures:
        print(f"FAIL {failure}")
    for miss in pending:
        print(f"PENDING {miss} (signoff/pending, utilization/{level})")
    print(f"{level} floorplan and scan targets: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


main()
