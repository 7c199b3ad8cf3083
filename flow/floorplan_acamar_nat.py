import os
import re

import odb

import layout
import scan
import scan_mux
from layout import bit_index, ceil_to, env, floor_to, microns

design = layout.load_netlist(os.path.join(env["LEVEL_DIR"], "synth.v"))
block = design.getBlock()
site = layout.site_of(block)
site_width = site.getWidth()
row_height = site.getHeight()
halo = microns(env["MACRO_HALO"])
margin = microns(env["CORE_MARGIN"])

# PIPES
pipes = {}
for inst in layout.instances_of(block, env["PIPE"]):
    match = re.search(r"u_pipe(\d)$", inst.getName())
    if match:
        pipes[int(match.group(1))] = inst
if sorted(pipes) != [0, 1, 2, 3]:
    raise SystemExit(f"expected u_pipe0 to u_pipe3, found {sorted(pipes)}")
pipe_width = pipes[0].getMaster().getWidth()
pipe_height = pipes[0].getMaster().getHeight()
channel = microns(env["PIPE_CHANNEL"])

# OUTLINE
# The pipes stand two by two against the north and south edges, with exactly
# one channel between west and east, and the pair is centred in the width. The
# columns left at the west and east edges hold the port registers.
core_width = ceil_to(microns(env["CORE_WIDTH"]), site_width)
core_height = ceil_to(microns(env["CORE_HEIGHT"]), row_height)
inset = floor_to((core_width - 2 * pipe_width - channel) // 2, site_width)

# The pipe's signal pins stand on its own tracks of one upright layer. The
# inset steps down a site at a time until they fall on the top's tracks too,
# since the router finds no access to a pin between tracks.
pin_boxes = [box for term in pipes[0].getMaster().getMTerms() if term.getSigType() == "SIGNAL"
             for pin in term.getMPins() for box in pin.getGeometry()]
pin_layers = {box.getTechLayer().getName() for box in pin_boxes}
if len(pin_layers) != 1:
    raise SystemExit(f"pipe signal pins on {sorted(pin_layers)}, expected one layer")
pin_layer = pin_layers.pop()
track_offset, track_pitch = layout.track_setting(env["TRACKS_TCL"], pin_layer, "x")
pin_x = (pin_boxes[0].xMin() + pin_boxes[0].xMax()) // 2


def off_track(x):
    return (x + pin_x - track_offset) % track_pitch


while inset >= 0 and off_track(margin + inset):
    inset -= site_width
if inset < 0:
    raise SystemExit(f"core width {core_width / 1000:.3f} um is narrower than two pipes and the channel")
spine_low = margin + pipe_height
spine_high = margin + core_height - pipe_height
layout.initialize(design, core_width, core_height, margin)

west_x = margin + inset
east_x = west_x + pipe_width + channel
if east_x % site_width or off_track(east_x):
    raise SystemExit("the east pipes are off the site grid or their pins off the tracks: the pipe's die width does not suit the channel")

# South pipes are mirrored about the x axis, so every pipe faces its pins to the spine.
places = {0: (west_x, spine_high, "R0"), 1: (west_x, margin, "MX"),
          2: (east_x, spine_high, "R0"), 3: (east_x, margin, "MX")}
for number, (x, y, orient) in places.items():
    layout.place_macro(pipes[number], x, y, orient)

# SPINE MEMORIES
# The two reverse-map macros face their pins to a shared channel in the centre
# of the spine. The bitmap stands below the east one, its pins on the same line.
centre_x = margin + core_width // 2
centre_y = (spine_low + spine_high) // 2
maps = layout.instances_of(block, "fakeram7_256x256")
bitmaps = layout.instances_of(block, "fakeram7_128x64")
if len(maps) != 2 or len(bitmaps) != 1:
    raise SystemExit(f"expected 2 fakeram7_256x256 and 1 fakeram7_128x64, found {len(maps)} and {len(bitmaps)}")
map_width = maps[0].getMaster().getWidth()
map_height = maps[0].getMaster().getHeight()
bitmap_height = bitmaps[0].getMaster().getHeight()
memory_channel = microns(env["MEMORY_CHANNEL"])
stack = map_height + memory_channel + bitmap_height
map_y = floor_to(centre_y - stack // 2 + bitmap_height + memory_channel, row_height)
bitmap_y = floor_to(map_y - memory_channel - bitmap_height, row_height)
west_map_x = floor_to(centre_x - memory_channel // 2 - map_width, site_width)
east_map_x = ceil_to(centre_x + memory_channel // 2, site_width)
# The router found no access to an SRAM clock pin between M4 tracks (run
# top-9, DRT-0255), so each macro moves up to the next row boundary that
# puts its pins on the tracks, as in the pipe.
m4_offset, m4_pitch = layout.track_setting(env["TRACKS_TCL"], "M4", "y")


def on_m4_tracks(y, master):
    phases = {((box.yMin() + box.yMax()) // 2 - m4_offset) % m4_pitch
              for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")
              for pin in term.getMPins() for box in pin.getGeometry()
              if box.getTechLayer() and box.getTechLayer().getName() == "M4"}
    if len(phases) != 1:
        raise SystemExit(f"{master.getName()} pins are not on one M4 track phase: {sorted(phases)}")
    phase = phases.pop()
    while (y + phase) % m4_pitch:
        y += row_height
    return y


map_y = on_m4_tracks(map_y, maps[0].getMaster())
bitmap_y = on_m4_tracks(bitmap_y, bitmaps[0].getMaster())
layout.place_macro(maps[0], west_map_x, map_y, "MY")
layout.place_macro(maps[1], east_map_x, map_y, "R0")
layout.place_macro(bitmaps[0], east_map_x, bitmap_y, "R0")

print(f"core {core_width / 1000:.3f} x {core_height / 1000:.3f} um, spine {(spine_high - spine_low) / 1000:.3f} um tall, "
      f"channel {channel / 1000:.3f} um, port columns {inset / 1000:.3f} and {(core_width - inset - 2 * pipe_width - channel) / 1000:.3f} um")
for inst in list(pipes.values()) + maps + bitmaps:
    box = inst.getBBox()
    print(f"  {inst.getName():40s} {inst.getOrient():3s} ({box.xMin() / 1000:.3f}, {box.yMin() / 1000:.3f})")

# PINS
# West and east pins stay within the spine's height, on M4 and M6 in turn.
# North and south pins sit at the mouths of the channels, on M5 and M7.
pin_margin = microns(env["PIN_MARGIN"])


def terms_of(prefixes):
    found = []
    for prefix in prefixes:
        found += [term for term in block.getBTerms()
                  if term.getName() == prefix or term.getName().startswith(prefix + ("" if prefix.endswith("_") else "["))]
    return found


def bit_ordered(prefix):
    return sorted(terms_of([prefix]), key=lambda term: (bit_index(term.getName()), term.getName()))


def placed(terms):
    return {term.getName() for term in terms}


edges = {}
edges["west"] = bit_ordered("ds_in_") + bit_ordered("thru_in_") + bit_ordered("us_in_")
edges["east"] = bit_ordered("frag_") + bit_ordered("ds_out_") + bit_ordered("thru_out_") + bit_ordered("us_out_")
punt = bit_ordered("punt_")
half = len(punt) // 2
edges["north"] = punt[:half] + terms_of(["clk", "ref_clk", "pipe_pwr_good"]) + punt[half:]
scan_ports = sorted(terms_of(["scan_in", "scan_out"]), key=lambda term: (bit_index(term.getName()), term.getName()))
edges["south"] = terms_of(["rst_n", "ref_rst_n", "scan_en", "test_mode"]) + scan_ports

assigned = set().union(*(placed(terms) for terms in edges.values()))
signals = {term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
if signals - assigned:
    raise SystemExit(f"ports with no edge: {sorted(signals - assigned)[:5]}")

layout.place_pins(block, edges["west"], "west", ["M4", "M6"], spine_low + pin_margin, spine_high - pin_margin)
layout.place_pins(block, edges["east"], "east", ["M4", "M6"], spine_low + pin_margin, spine_high - pin_margin)
mouth_low = west_x + pipe_width
mouth_high = east_x
layout.place_pins(block, edges["north"], "north", ["M5", "M7"], mouth_low, mouth_high)
layout.place_pins(block, edges["south"], "south", ["M5", "M7"], mouth_low, mouth_high)

# TAPS AND SCAN
layout.insert_taps(design, halo)
swapped = scan.swap(block, "scan_en")
lengths = scan.stitch(block, scan.parse_chains(env["SCAN_CHAINS"]), by_location=False)
print(f"scan: {swapped} flops swapped, chains {lengths}")

# The reset synchronizers' flops keep their asynchronous reset behind a scan
# mux, and go at the head of their clock's first chain until placement.
muxed = scan_mux.insert(block, "scan_en")
targets = scan_mux.splice(block, scan.parse_chains(env["SCAN_CHAINS"]), by_location=False)
print(f"scan: {len(muxed)} flops muxed ahead of D, " + ", ".join(f"{flop} before {target}" for flop, target in targets.items()))

# The clamp register's flops shift only while test_mode is high as well. With
# scan_en alone they would shift their chain and open the clamps of a pipe
# whose rail is off.
held = odb.dbNet_create(block, "scan_en_held")
held_gate = odb.dbInst_create(block, block.getDataBase().findMaster("AND2x2_ASAP7_75t_R"), "scan_en_held_gate")
held_gate.findITerm("A").connect(scan.port_net(block, "scan_en"))
held_gate.findITerm("B").connect(scan.port_net(block, "test_mode"))
held_gate.findITerm("Y").connect(held)
clamp_flops = [inst for inst in block.getInsts() if inst.getName().startswith("u_pipe_power.") and scan.is_scan_flop(inst)]
if not clamp_flops:
    raise SystemExit("no scan flops under u_pipe_power")
for inst in clamp_flops:
    enable = inst.findITerm("SE")
    enable.disconnect()
    enable.connect(held)
print(f"scan: {len(clamp_flops)} flops under u_pipe_power take scan_en AND test_mode")

pad_sites = int(env["CELL_PAD"])
widest_and2 = max(master.getWidth() for lib in block.getDataBase().getLibs() for master in lib.getMasters()
                  if master.getName().startswith("AND2x")) // site_width
core = block.getCoreArea()
core_sites = core.dx() // site_width


def taken(mask, first, width):
    low = max(first - pad_sites, 0)
    mask[low:first + width + pad_sites] = b"\x01" * len(mask[low:first + width + pad_sites])


def is_free(mask, first, width):
    return first - pad_sites >= 0 and first + width + pad_sites <= len(mask) and \
        not any(mask[first - pad_sites:first + width + pad_sites])


def row_masks():
    # Every row of the core as its orientation and a mask of taken sites, by y.
    masks = {}
    for row in block.getRows():
        y = row.getBBox().yMin()
        orient, mask = masks.setdefault(y, (row.getOrient(), bytearray([1]) * core_sites))
        first = (row.getBBox().xMin() - core.xMin()) // site_width
        mask[first:first + row.getSiteCount()] = bytes(row.getSiteCount())
    for cell in block.getInsts():
        box = cell.getBBox()
        if not cell.isPlaced() or cell.getMaster().isBlock():
            continue
        y = box.yMin() - (box.yMin() - core.yMin()) % row_height
        while y < box.yMax():
            if y in masks:
                taken(masks[y][1], (box.xMin() - core.xMin()) // site_width, (box.xMax() - box.xMin()) // site_width)
            y += row_height
    return masks


# THROUGH BUS
# The bus crosses the spine in two register stages. Each stage is a column of
# flops at a third of the core's width from its own edge, with every bit in the
# row nearest its pin, so that each bit runs straight east in two hops of about
# 175 um and the columns keep clear of the spine memories.
THRU_COLUMNS = {"stage_a": 1 / 3, "stage_b": 2 / 3}

# A column under one of the spine's M7 strap pairs (VDD and VSS, 0.96 um
# apart) meets the pair's via stacks on M3 beside every flop's pins, and the
# router left 3 to 4 spacing violations there on every run from top-21 to
# top-28. Each column is therefore centred between two pairs.
STRAP_PITCH = microns(float(env["SPINE_STRAP_PITCH"]))
STRAP_OFFSET = microns(float(env["SPINE_STRAP_OFFSET"]))
PAIR_MIDDLE = microns(0.48)


def between_straps(x):
    first = core.xMin() + STRAP_OFFSET + PAIR_MIDDLE + STRAP_PITCH // 2
    return first + round((x - first) / STRAP_PITCH) * STRAP_PITCH


def thru_flops(stage, port_prefix):
    found = []
    for inst in block.getInsts():
        match = re.fullmatch(rf"u_thru_bus\.{stage}_(data|valid)(_n)?(\[\d+\])?\$.*", inst.getName().replace("\\", ""))
        if match:
            term = block.findBTerm(port_prefix + match.group(1) + (match.group(3) or ""))
            if term is None:
                raise SystemExit(f"no port beside {inst.getName()}")
            box = term.getBBox()
            found.append(((box.yMin() + box.yMax()) // 2, inst))
    if len(found) != 513:
        raise SystemExit(f"expected 513 flops in u_thru_bus {stage}, found {len(found)}")
    return sorted(found, key=lambda entry: entry[0])


masks = row_masks()
levels = sorted(masks)
for stage, share in THRU_COLUMNS.items():
    flops = thru_flops(stage, "thru_in_" if stage == "stage_a" else "thru_out_")
    flop_width = max(flop.getMaster().getWidth() for _, flop in flops)
    column_site = (between_straps(core.xMin() + int(core_sites * share) * site_width) - flop_width // 2 - core.xMin()) // site_width
    column_x = core.xMin() + column_site * site_width
    low, high = flops[0][0] - 10 * row_height, flops[-1][0] + 10 * row_height
    for memory in maps + bitmaps:
        box = memory.getBBox()
        if box.xMin() - halo < column_x + microns(10) and column_x - microns(10) < box.xMax() + halo and box.yMin() < high and low < box.yMax():
            raise SystemExit(f"through bus column at x {column_x / 1000:.3f} um meets {memory.getName()}")
    worst = 0
    for target_y, flop in flops:
        width = flop.getMaster().getWidth() // site_width
        nearest = sorted(levels, key=lambda y: abs(y + row_height // 2 - target_y))[:40]
        for y in nearest:
            orient, mask = masks[y]
            first = next((column_site + step * sign for step in range(60) for sign in (1, -1)
                          if is_free(mask, column_site + step * sign, width)), None)
            if first is not None:
                break
        else:
            raise SystemExit(f"no free site in the through bus column for {flop.getName()}")
        taken(mask, first, width)
        layout.place_macro(flop, core.xMin() + first * site_width, y, orient)
        worst = max(worst, abs(y + row_height // 2 - target_y))
    print(f"through bus: {len(flops)} flops of {stage} fixed at x {column_x / 1000:.3f} um, "
          f"at most {worst / 1000:.3f} um from their pins' height")

# OUTPUT STAGES
# Each output stream's ready arrives at its pin late in the period (520 ps for
# the punt stream, 380 ps for the header and fragment streams) and steers that
# stream's output register, its skid and the clock gates of both. A stage named
# in FIXED_OUTPUT_STAGES has these flops fixed beside its pins: the punt stage
# in the spine under the north channel's mouth, each flop as near its pin's x
# as a site is free, and the header and fragment stages in a column at the east
# edge, each flop in the row nearest its pin's y. An output register flop takes
# the place of the pin that it drives; a skid flop, that of the output flop
# that it feeds; a flop that reaches neither, that of its stream's ready pin.
# Fixing every stage (run top-26) stretched the downstream rebuilder's deep
# data paths to the east column. The punt stage alone is fixed, because placed
# by timing it followed its 512-bit sources to the west and stood 300 um of
# wire from its pins (run top-31, -225 ps on punt_ready and punt_data).
OUTPUT_STAGES = [
    # (unit, flop names, pin prefixes of the stream, ready pin, edge, expected flops)
    ("u_punt_mux", r"punt_data|punt_last|punt_valid|port_upstream|skid_word|skid_valid", ("punt_",), "punt_ready", "north", 262),
    ("u_ds_rebuild", r"entry_word|entry_hop_limit|entry_aftr|entry_valid|read_pointer|ds_out_valid", ("ds_out_",), "ds_out_ready", "east", None),
    ("u_us_rebuild", r"out_word|skid_word|us_out_valid|out_skid_valid", ("us_out_",), "us_out_ready", "east", None),
    ("u_frag_plan", r"frag_data|frag_valid|skid_word|skid_valid", ("frag_",), "frag_ready", "east", 130),
]
EAST_GAP = microns(3)  # between the east column and the core's edge
TRACE_DEPTH = 3       # cells between a flop and the pin or flop that it reaches


def output_terms(inst):
    return [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]


def trace(flop, stage, prefixes):
    # The pin of the stream, or else a flop of the stage, that the flop's output
    # reaches first through at most TRACE_DEPTH cells. Scan inputs are not followed.
    frontier = [flop]
    seen = {flop.getName()}
    for _ in range(TRACE_DEPTH + 1):
        reached = []
        for inst in frontier:
            for term in output_terms(inst):
                net = term.getNet()
                for bterm in net.getBTerms():
                    if bterm.getName().startswith(prefixes):
                        return bterm, None
                for sink in net.getITerms():
                    other = sink.getInst()
                    if sink.isOutputSignal() or other.getName() in seen or other.getMaster().isBlock():
                        continue
                    if sink.getMTerm().getName() in ("SI", "SE"):
                        continue
                    seen.add(other.getName())
                    if other.getName() in stage and other is not flop:
                        return None, other
                    if not scan.is_scan_flop(other) and not other.getMaster().isSequential():
                        reached.append(other)
        frontier = reached
    return None, None


def pin_centre(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# The punt stage stands in the spine's top rows under the channel mouth, below
# the rows that the clamps of pipe 2 take, within MOUTH_REACH of the mouth. In
# the channel itself (run top-25, an earlier form of this section) its
# registers hung on a leaf 115 um from the nearest tap of the tree and were
# clocked 100 ps after the registers' mean.
MOUTH_REACH = microns(40)
MOUTH_ROWS_SKIPPED = 8  # the clamps search 4 rows beside the pins
mouth_first = (mouth_low - MOUTH_REACH - core.xMin()) // site_width
mouth_last = (mouth_high + MOUTH_REACH - core.xMin()) // site_width
mouth_levels = sorted((y for y in levels if y + row_height <= spine_high - halo), reverse=True)[MOUTH_ROWS_SKIPPED:]
east_site = (core.xMax() - EAST_GAP - core.xMin()) // site_width


def fix_under_mouth(flop, target_x):
    width = flop.getMaster().getWidth() // site_width
    target = min(max((target_x - core.xMin()) // site_width, mouth_first), mouth_last - width)
    for y in mouth_levels:
        orient, mask = masks[y]
        first = next((target + step * sign for step in range(mouth_last - mouth_first) for sign in (1, -1)
                      if mouth_first <= target + step * sign <= mouth_last - width
                      and is_free(mask, target + step * sign, width)), None)
        if first is not None:
            taken(mask, first, width)
            layout.place_macro(flop, core.xMin() + first * site_width, y, orient)
            return
    raise SystemExit(f"no free site under the north channel's mouth for {flop.getName()}")


def fix_at_east(flop, target_y):
    width = flop.getMaster().getWidth() // site_width
    nearest = sorted((y for y in levels if spine_low <= y < spine_high), key=lambda y: abs(y + row_height // 2 - target_y))[:40]
    for y in nearest:
        orient, mask = masks[y]
        first = next((east_site - width - step for step in range(200) if is_free(mask, east_site - width - step, width)), None)
        if first is not None:
            taken(mask, first, width)
            layout.place_macro(flop, core.xMin() + first * site_width, y, orient)
            return abs(y + row_height // 2 - target_y), core.xMax() - core.xMin() - first * site_width
    raise SystemExit(f"no free site in the east column for {flop.getName()}")


fixed_stages = env.get("FIXED_OUTPUT_STAGES", "").split()
for unit, names, prefixes, ready_name, edge, expected in OUTPUT_STAGES:
    if unit in fixed_stages:
        pattern = re.compile(rf"{re.escape(unit)}\.({names})(\[\d+\])*\$.*")
        stage = {inst.getName(): inst for inst in block.getInsts() if pattern.fullmatch(inst.getName().replace("\\", ""))}
        if not stage or (expected is not None and len(stage) != expected):
            raise SystemExit(f"{unit}: expected {expected or 'some'} flops in its output stage, found {len(stage)}")
        ready = block.findBTerm(ready_name)
        if ready is None:
            raise SystemExit(f"no port {ready_name}")
        targets = {}
        feeds = {}
        for name, flop in stage.items():
            bterm, other = trace(flop, stage, prefixes)
            if bterm is not None:
                targets[name] = pin_centre(bterm)
            elif other is not None:
                feeds[name] = other.getName()
        for name in stage:
            if name not in targets:
                targets[name] = targets.get(feeds.get(name), pin_centre(ready))
        # Output flops first, so that they take the sites nearest the pins.
        order = sorted(stage, key=lambda name: (name in feeds, targets[name][0] if edge == "north" else targets[name][1], name))
        worst = 0
        columns = 0
        for name in order:
            if edge == "north":
                fix_under_mouth(stage[name], targets[name][0])
            else:
                off, depth = fix_at_east(stage[name], targets[name][1])
                worst = max(worst, off)
                columns = max(columns, depth)
        if edge == "north":
            rows_used = {stage[name].getLocation()[1] for name in stage}
            print(f"output stage {unit}: {len(stage)} flops ({len(feeds)} behind others) fixed under the north channel's mouth, "
                  f"in {len(rows_used)} rows from {(spine_high - max(rows_used)) / 1000:.3f} to {(spine_high - min(rows_used)) / 1000:.3f} um below the spine's top")
        else:
            print(f"output stage {unit}: {len(stage)} flops ({len(feeds)} behind others) fixed at the east edge, "
                  f"at most {worst / 1000:.3f} um from their targets' height and {columns / 1000:.3f} um from the edge")

# CLAMPS
# Each clamp AND2 of pipes 2 and 3 is fixed in the first rows outside the
# pipe's keep-out, under the output pin it serves. A buffer that repair put on
# the net from the pin would sit on VDD with a floating input while VDD_PIPE
# is off, so that net is marked don't-touch.
# The net must stay short. repair_timing swaps the A and B pins of an AND2
# when B is the faster one, which a slow A net makes likely, and a swap on a
# don't-touch net stops it with ODB-0372. Repair may also size a clamp up in
# place, so each one keeps room for the widest AND2 on its right.
def pin_centre_x(master, pin_name):
    boxes = [box for pin in master.findMTerm(pin_name).getMPins() for box in pin.getGeometry()]
    return (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) // 2


def pin_side_rows(box, below):
    # Rows clear of the keep-out on the pin side, nearest first, each as its
    # orientation and a mask of taken sites (1 where no site or a cell).
    if below:
        segments = [row for row in block.getRows() if row.getBBox().yMax() <= box.yMin() - halo]
    else:
        segments = [row for row in block.getRows() if row.getBBox().yMin() >= box.yMax() + halo]
    levels = sorted({row.getBBox().yMin() for row in segments}, reverse=below)[:clamp_rows]
    found = []
    for y in levels:
        mask = bytearray([1]) * core_sites
        orient = None
        for row in segments:
            if row.getBBox().yMin() != y:
                continue
            first = (row.getBBox().xMin() - core.xMin()) // site_width
            mask[first:first + row.getSiteCount()] = bytes(row.getSiteCount())
            orient = row.getOrient()
        for cell in block.getInsts():
            cell_box = cell.getBBox()
            if cell.isPlaced() and not cell.getMaster().isBlock() and cell_box.yMin() < y + row_height and y < cell_box.yMax():
                taken(mask, (cell_box.xMin() - core.xMin()) // site_width, (cell_box.xMax() - cell_box.xMin()) // site_width)
        found.append((y, orient, mask))
    return found


clamp_rows = 4  # rows searched on the pin side
for number in (2, 3):
    pipe = pipes[number]
    box = pipe.getBBox()
    gates = []
    for gate in block.getInsts():
        if not gate.getName().startswith(f"u_clamp{number}.") or not gate.getMaster().getName().startswith("AND2"):
            continue
        net = gate.findITerm("A").getNet()
        drivers = [term for term in net.getITerms() if term.getInst() == pipe and term.isOutputSignal()] if net else []
        if len(drivers) != 1:
            raise SystemExit(f"{gate.getName()}/A is not driven by an output of {pipe.getName()}")
        pin_box = drivers[0].getBBox()
        gates.append(((pin_box.xMin() + pin_box.xMax()) // 2, (pin_box.yMin() + pin_box.yMax()) // 2, gate, net))
    if not gates:
        raise SystemExit(f"no clamp AND2 found for {pipe.getName()}")
    below = gates[0][1] < (box.yMin() + box.yMax()) // 2
    levels = pin_side_rows(box, below)
    if len(levels) < clamp_rows:
        raise SystemExit(f"only {len(levels)} rows beside the pins of {pipe.getName()}")

    worst = 0
    depths = set()
    for pin_x, _, gate, net in sorted(gates, key=lambda entry: entry[0]):
        master = gate.getMaster()
        target = round((pin_x - core.xMin() - pin_centre_x(master, "A")) / site_width)
        best = None
        for depth, (y, orient, mask) in enumerate(levels):
            for step in range(core_sites):
                if best and step * site_width + depth * 2 * row_height >= best[0]:
                    break
                found = [first for first in (target - step, target + step) if is_free(mask, first, widest_and2)]
                if found:
                    best = (step * site_width + depth * 2 * row_height, found[0], y, orient, mask)
                    break
        if best is None:
            raise SystemExit(f"no free site beside {pipe.getName()} for {gate.getName()}")
        _, first, y, orient, mask = best
        taken(mask, first, widest_and2)
        layout.place_macro(gate, core.xMin() + first * site_width, y, orient)
        net.setDoNotTouch(True)
        worst = max(worst, abs(gate.getBBox().xMin() + pin_centre_x(master, "A") - pin_x))
        depths.add(y)
    print(f"clamps: {len(gates)} AND2 of u_clamp{number} fixed {'below' if below else 'above'} {pipe.getName()} "
          f"in {len(depths)} rows, A pins at most {worst / 1000:.3f} um aside of the pipe pins")

design.writeDb(os.path.join(env["LEVEL_DIR"], "floorplan.odb"))
