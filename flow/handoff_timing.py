import argparse
import re
import sys
import textwrap

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)

# Timing type and table of the view for each kind of figure. Every stream
# port is timed against clk.
ARCS = {
    "setup": ("setup_rising", "{}_constraint"),
    "hold": ("hold_rising", "{}_constraint"),
    "clock_to_out_max": ("rising_edge", "cell_{}"),
    "clock_to_out_min": ("rising_edge", "cell_{}"),
}
CLOCK = "clk"


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def tokenize(text):
    text = text.replace("\\\n", " ")
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token:
            tokens.append(token)
    if text[position:].strip():
        raise ValueError(f"unreadable text at offset {position}")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


# Liberty as OpenSTA writes it: groups, simple attributes (some without the
# closing semicolon) and complex attributes.
def parse_group(tokens, index, kind):
    arguments = []
    index += 1
    while tokens[index] != ")":
        if tokens[index] != ",":
            arguments.append(unquote(tokens[index]))
        index += 1
    group = Group(kind, arguments)
    index += 2
    while tokens[index] != "}":
        name = tokens[index]
        if tokens[index + 1] == ":":
            group.attributes[name] = unquote(tokens[index + 2])
            index += 3
        elif tokens[index + 1] == "(":
            close = tokens.index(")", index)
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                child, index = parse_group(tokens, index + 1, name)
                group.groups.append(child)
                continue
            group.attributes[name] = [unquote(token) for token in tokens[index + 2:close] if token != ","]
            index = close + 1
        else:
            raise ValueError(f"unexpected '{name}' in {kind}({', '.join(arguments)})")
        if tokens[index] == ";":
            index += 1
    return group, index + 1


def read_liberty(path):
    with open(path) as stream:
        tokens = tokenize(stream.read())
    if tokens[0] != "library":
        raise ValueError(f"{path} does not begin with a library group")
    library, _ = parse_group(tokens, 1, "library")
    return library


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind in ("cell", "bus"):
            yield from pins_of(child)


def numbers(text_list):
    return [float(value) for text in text_list for value in text.split(",") if value.strip()]


def table_value(table, load):
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        return values[0]
    axis = numbers(table.attributes["index_1"])
    low = 0
    while low < len(axis) - 2 and load > axis[low + 1]:
        low += 1
    share = (load - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + share * (values[low + 1] - values[low])


def arc_value(pins, port, kind, transition, load):
    timing_type, table_name = ARCS[kind]
    name = table_name.format(transition)
    for timing in pins[port].groups:
        if timing.kind != "timing" or timing.attributes.get("timing_type") != timing_type:
            continue
        if timing.attributes.get("related_pin") != CLOCK:
            continue
        for table in timing.groups:
            if table.kind == name:
                return table_value(table, load)
    return None


def read_figures(path):
    rows = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            rows.append(fields)
    if not rows:
        raise ValueError(f"{path} holds no figures")
    return rows


def figure(text):
    return None if text == "-" else float(text)


def correlation(corners, libraries, figure_files, out_path):
    header = f"{'corner':6} {'arc':16} {'port':18} {'edge':4} {'slack':>8} {'Liberty':>9} {'STA plain':>10} " \
             f"{'diff':>7} {'STA derated':>12} {'diff':>7}"
    lines = [
        "Liberty views of the block against the database's own timing (ps), written by flow/handoff_timing.py.",
        "Ports are the worst stream ports by slack at each corner. STA plain is measured without the SDC's derates,",
        "as the views are written, STA derated with them. The clock-to-output views hold one value, the latest.",
        "",
        header,
        "-" * len(header),
    ]
    summary = []
    for corner, library_path, figure_path in zip(corners, libraries, figure_files):
        library = read_liberty(library_path)
        pins = {pin.arguments[0]: pin for pin in pins_of(library)}
        worst = {}
        for kind, port, transition, slack, derated, plain, load in read_figures(figure_path):
            if port not in pins:
                raise ValueError(f"{library_path} has no pin {port}")
            value = arc_value(pins, port, kind, transition, float(load))
            plain, derated = figure(plain), figure(derated)
            if value is None and plain is None:
                lines.append(f"{corner:6} {kind:16} {port:18} {transition:4} {slack:>8} {'-':>9} {'-':>10}")
                continue
            if value is None or plain is None or derated is None:
                raise ValueError(f"{corner} {kind} {port} {transition}: the view and the database disagree on the arc")
            plain_difference = value - plain
            derated_difference = value - derated
            lines.append(f"{corner:6} {kind:16} {port:18} {transition:4} {slack:>8} {value:9.1f} {plain:10.1f} "
                         f"{plain_difference:+7.1f} {derated:12.1f} {derated_difference:+7.1f}")
            for name, difference in (("plain", plain_difference), ("derated", derated_difference)):
                key = (kind, name)
                if key not in worst or abs(difference) > abs(worst[key]):
                    worst[key] = difference
        for kind in ARCS:
            if (kind, "plain") not in worst:
                raise ValueError(f"{figure_path}: no {kind} figure to compare")
            summary.append(f"{corner:6} {kind:16} largest difference {worst[(kind, 'plain')]:+7.1f} ps plain, "
                           f"{worst[(kind, 'derated')]:+7.1f} ps derated")
    lines += ["", "Largest difference of the view from the STA figure, by corner and arc:"] + summary
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_cones(path):
    hits = {}
    checked = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "checked":
                checked = (int(fields[1]), int(fields[3]))
            elif fields[0] in ("input", "output") and len(fields) > 2:
                hits[fields[1]] = (fields[0], fields[2:])
            else:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
    if checked is None:
        raise ValueError(f"{path} has no closing count, so the cone search did not finish")
    return hits, checked


def estimates(top_cones, pipe_cones, pipe_name, sram_names, library_path, out_path):
    top_hits, top_checked = read_cones(top_cones)
    pipe_hits, pipe_checked = read_cones(pipe_cones)
    library = read_liberty(library_path)
    pins = {pin.arguments[0]: pin for pin in pins_of(library)}
    cell = next(group for group in library.groups if group.kind == "cell")
    resting = []
    through_pipe = []
    for port, (direction, entries) in sorted(top_hits.items(), key=lambda item: port_order(item[0])):
        reasons = []
        pipe_pins = []
        for entry in entries:
            pin, _, master = entry.rpartition("=")
            terminal = pin.rpartition("/")[2]
            if master in sram_names:
                reasons.append(pin)
            elif master == pipe_name and terminal in pipe_hits:
                inside = [item.rpartition("=")[0] for item in pipe_hits[terminal][1]]
                reasons.append(f"{pin}, inside it {' '.join(inside)}")
            elif master == pipe_name:
                pipe_pins.append(pin)
            else:
                raise ValueError(f"{top_cones}: {entry} is neither an SRAM nor {pipe_name}")
        if reasons:
            types = sorted({timing.attributes.get("timing_type", "?") for timing in pins[port].groups
                            if timing.kind == "timing"}) if port in pins else ["no arc"]
            resting.append(f"{port} ({direction}; {', '.join(types)}): {'; '.join(reasons)}")
        elif pipe_pins:
            through_pipe.append(f"{port}: {' '.join(pipe_pins)}")
    introduction = (
        f"The SRAM macros ({', '.join(sram_names)}) have a typical view only, which serves every corner. "
        "A port's arcs rest on it when the port's cone reaches an SRAM pin, at the top or through a pipe port "
        "whose own cone reaches one inside the pipe. Such arcs are estimates. Clock ports and clock pins are "
        "not traced, since the tree reaches every macro, and the clock tree arcs of the views hold only clock "
        "buffers and gates."
    )
    lines = [
        f"Arcs of the {cell.arguments[0]} views that rest on the typical-only SRAM views, "
        "written by flow/handoff_timing.py.",
        "",
        *textwrap.wrap(introduction, 100),
        "",
        f"Searched: {top_checked[0]} inputs and {top_checked[1]} outputs of the top, "
        f"{pipe_checked[0]} inputs and {pipe_checked[1]} outputs of {pipe_name}.",
        f"{pipe_name} ports whose cone reaches an SRAM: {len(pipe_hits)}.",
        f"Top ports whose arcs rest on an SRAM view: {len(resting)}.",
        f"Top ports whose cone reaches a {pipe_name} port with no SRAM behind it: {len(through_pipe)}.",
    ]
    if resting:
        lines += ["", "Arcs resting on an SRAM view:"] + [f"  {line}" for line in resting]
    if through_pipe:
        lines += ["", f"Ports whose arcs rest on a {pipe_name} view but on no SRAM view:"] + \
                 [f"  {line}" for line in through_pipe]
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def port_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--figures", nargs="+", required=True)
    parser.add_argument("--top-cones", required=True)
    parser.add_argument("--pipe-cones", required=True)
    parser.add_argument("--pipe", required=True)
    parser.add_argument("--srams", nargs="+", required=True)
    parser.add_argument("--correlation", required=True)
    parser.add_argument("--estimates", required=True)
    args = parser.parse_args()
    if not len(args.corners) == len(args.libs) == len(args.figures):
        sys.exit("handoff_timing: give one view and one figure file for each corner")
    try:
        correlation(args.corners, args.libs, args.figures, args.correlation)
        estimates(args.top_cones, args.pipe_cones, args.pipe, args.srams, args.libs[0], args.estimates)
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        sys.exit(f"handoff_timing: {error}")
    print(f"handoff_timing: {args.correlation} and {args.estimates} written")


if __name__ == "__main__":
    main()
