import argparse
import re
from collections import Counter

import odb

import scan

# PORT GROUPS
# One group to a row of the pin table, in table order.
GROUPS = [
    ("Upstream header in", r"us_in_(valid|ready|data\[\d+\])"),
    ("Downstream header in", r"ds_in_(valid|ready|data\[\d+\])"),
    ("Through bus in", r"thru_in_(valid|data\[\d+\])"),
    ("Upstream header out", r"us_out_(valid|ready|data\[\d+\])"),
    ("Downstream header out", r"ds_out_(valid|ready|data\[\d+\])"),
    ("Fragment descriptors", r"frag_(valid|ready|data\[\d+\])"),
    ("Through bus out", r"thru_out_(valid|data\[\d+\])"),
    ("Punt stream", r"punt_(valid|ready|last|data\[\d+\])"),
    ("clk", r"clk"),
    ("ref_clk", r"ref_clk"),
    ("pipe_pwr_good", r"pipe_pwr_good"),
    ("rst_n", r"rst_n"),
    ("ref_rst_n", r"ref_rst_n"),
    ("scan_en, test_mode", r"scan_en|test_mode"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
]
THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|AND2)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
SCAN_MUX = re.compile(r"^AO22")
PLAIN_FLOP = re.compile(r"^DFF")
SWITCHED_PIPES = ("u_pipe2", "u_pipe3")


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{text:{width}s}" for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(f"{str(text):{width}s}" for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


# PINS
def pin_place(block, term):
    die = block.getDieArea()
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        raise SystemExit(f"{term.getName()} has {len(boxes)} pin shapes, expected one")
    box = boxes[0]
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    if box.xMin() == die.xMin():
        edge, along = "W", y
    elif box.xMax() == die.xMax():
        edge, along = "E", y
    elif box.yMax() == die.yMax():
        edge, along = "N", x
    elif box.yMin() == die.yMin():
        edge, along = "S", x
    else:
        raise SystemExit(f"{term.getName()} is not on the die edge")
    return edge, box.getTechLayer().getName(), microns(along, block)


def pin_table(block):
    rows = {name: [] for name, _ in GROUPS}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        group = next((label for label, pattern in GROUPS if re.fullmatch(pattern, name)), None)
        if group is None:
            raise SystemExit(f"port {name} is in no group")
        rows[group].append(pin_place(block, term))

    table = []
    for label, _ in GROUPS:
        places = rows[label]
        if not places:
            raise SystemExit(f"no port in group {label}")
        edges = {edge for edge, _, _ in places}
        if len(edges) != 1:
            raise SystemExit(f"group {label} spans edges {sorted(edges)}")
        layers = Counter(layer for _, layer, _ in places)
        along = [value for _, _, value in places]
        span = f"{min(along):.3f}" if len(places) == 1 else f"{min(along):.3f} to {max(along):.3f}"
        share = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        table.append((label, len(places), edges.pop(), span, share))
    return simple_table(("Ports", "Pins", "Edge", "Span (um)", "Pins by layer"), table)


# CHAINS
def next_stops(net, depth=0):
    # Loads that end a hop (a scan flop's SI, a block's scan_in or a scan output), seen through
    # buffers, inverters and the clamps.
    stops = [("port", term.getName()) for term in net.getBTerms() if term.getName().startswith("scan_out[")]
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster()
        pin = term.getMTerm().getName()
        if master.isBlock():
            if pin.startswith("scan_in["):
                stops.append(("block", term))
        elif SCAN_FLOP.match(master.getName()):
            if pin == "SI":
                stops.append(("flop", inst))
        elif SCAN_MUX.match(master.getName()) and pin == "A2":
            # A reset synchronizer's flop keeps its asynchronous reset behind an AO22 scan mux.
            output = inst.findITerm("Y").getNet()
            flops = [t.getInst() for t in output.getITerms() if t.getMTerm().getName() == "D"
                     and PLAIN_FLOP.match(t.getInst().getMaster().getName())] if output else []
            if len(flops) == 1:
                stops.append(("flop", flops[0]))
        elif THROUGH.match(master.getName()) and depth < 32:
            output = next(t for t in inst.getITerms() if t.isOutputSignal())
            if output.getNet():
                stops += next_stops(output.getNet(), depth + 1)
    return stops


def chains_of(block, block_chains):
    # Each chain as its flop count, the clocks of its flops and the block it passes, if any.
    chains = {}
    number = 0
    while block.findBTerm(f"scan_in[{number}]"):
        net = block.findBTerm(f"scan_in[{number}]").getNet()
        length, clocks, owner = 0, set(), None
        while True:
            stops = next_stops(net) if net else []
            if len(stops) != 1:
                raise SystemExit(f"chain {number} ends or forks after {length} flops")
            kind, item = stops[0]
            if kind == "port":
                if item != f"scan_out[{number}]":
                    raise SystemExit(f"chain {number} reaches {item}")
                break
            if kind == "flop":
                length += 1
                clocks.add(scan.clock_root(item.findITerm("CLK").getNet()))
                net = item.findITerm("QN").getNet()
            else:
                chain = int(item.getMTerm().getName()[len("scan_in["):-1])
                inner_length, inner_clocks, _ = block_chains[chain]
                length += inner_length
                clocks |= inner_clocks
                owner = item.getInst().getName()
                net = item.getInst().findITerm(f"scan_out[{chain}]").getNet()
        chains[number] = (length, clocks, owner)
        number += 1
    return chains


def chain_table(chains):
    groups = []
    for number, (length, clocks, owner) in chains.items():
        key = (owner or "top", ", ".join(sorted(clocks)))
        if groups and groups[-1][0] == key:
            groups[-1][1].append((number, length))
        else:
            groups.append((key, [(number, length)]))
    table = []
    for (owner, clock), members in groups:
        numbers = f"{members[0][0]}" if len(members) == 1 else f"{members[0][0]} to {members[-1][0]}"
        rail = "VDD_PIPE" if owner in SWITCHED_PIPES else "VDD"
        lengths = ", ".join(f"{length:,}" for _, length in members)
        table.append((numbers, owner, clock, rail, lengths))
    return simple_table(("Chains", "Logic", "Clock", "Rail", "Flops in each chain"), table)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_db")
    parser.add_argument("pipe_db")
    args = parser.parse_args()

    top = read_block(args.top_db)
    pipe = read_block(args.pipe_db)
    print("\n".join(pin_table(top)))
    print()
    print("\n".join(chain_table(chains_of(top, chains_of(pipe, {})))))


main()
