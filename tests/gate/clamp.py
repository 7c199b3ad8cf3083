import argparse
import os
import re
import shutil

import netlist
import sim
from sim import CheckError

PORTS = ["us_in_ready", "ds_in_ready", "us_out_valid", "us_out_data", "ds_out_valid", "ds_out_data",
         "frag_valid", "frag_data", "thru_out_valid", "thru_out_data", "punt_valid", "punt_data",
         "punt_last", "scan_out"]
CLAMP_CELL = re.compile(r"(AND2x\d+_ASAP7_75t_\w+\s+\\u_clamp[23]\.g_bit\[\d+\]\.u_and\s*\(.*?)\.B\([^)]*\)", re.DOTALL)

# Bursts sent with VDD_PIPE off: after the clamp request, and after power good is lost.
RAIL_OFF_BURSTS = (60, 100)
MIN_TRANSLATED = 4
BURST = re.compile(r"^burst (\d+): translated pipe 0 (\d+) pipe 1 (\d+), punted (\d+), returned (\d+), "
                   r"punted back (\d+)$", re.MULTILINE)

# The damaged traffic steps the inner address and port by one with the tunnel,
# so every key folds to the same two rows and they are full after three bursts.
COLLAPSED_KEYS = (("      inner  = 32'hc0a80002 + 32'((first + n) * 256 + n);\n",
                   "      inner  = 32'hc0a80002 + 32'(n);\n"),
                  ("      port   = 16'(1024 + 128 * n);\n",
                   "      port   = 16'(1024 + n);\n"))


def prepare(source, target, clamps_off, stub="pipe_stub"):
    with open(sim.need_file(source)) as stream:
        text = stream.read()
    text, stubs = re.subn(r"^(\s*)bind_pipe(\s+u_pipe[23]\s*\()", rf"\1{stub}\2", text, flags=re.MULTILINE)
    if stubs != 2:
        raise CheckError(f"expected pipes u_pipe2 and u_pipe3 in {source}, replaced {stubs}")
    if clamps_off:
        # The clamp gates keep their cells but never see the enable.
        text, opened = CLAMP_CELL.subn(r"\1.B(1'b1)", text)
        if opened < 2 * 200:
            raise CheckError(f"found only {opened} clamp cells in {source}")
        print(f"damaged copy: {opened} clamp AND2 cells tied open")
    else:
        opened = len(CLAMP_CELL.findall(text))
        if opened < 2 * 200:
            raise CheckError(f"found only {opened} clamp cells in {source}")
    with open(target, "w") as stream:
        stream.write(text)
    return opened


def collapse_keys(folder):
    with open(sim.need_file(os.path.join(sim.HERE, "traffic.svh"))) as stream:
        text = stream.read()
    for old, new in COLLAPSED_KEYS:
        if text.count(old) != 1:
            raise CheckError(f"key line not found once in traffic.svh: {old.strip()}")
        text = text.replace(old, new)
    with open(os.path.join(folder, "traffic.svh"), "w") as stream:
        stream.write(text)
    print("damaged copy: traffic with keys that fold to two rows")


def rail_off_bursts(name, log):
    # Translated words from the live pipes while the rail is off, so that the
    # comparison with the reference run covers words in flight.
    failures = []
    found = {int(match[0]): [int(value) for value in match[1:]] for match in BURST.findall(log)}
    for first in RAIL_OFF_BURSTS:
        if first not in found:
            failures.append(f"{name} run: no counts for burst {first}")
            continue
        pipe0, pipe1, punted, returned, punted_back = found[first]
        for pipe, count in ((0, pipe0), (1, pipe1)):
            if count < MIN_TRANSLATED:
                failures.append(f"{name} run: burst {first} with the rail off, pipe {pipe} translated "
                                f"{count} headers, fewer than {MIN_TRANSLATED}")
        if returned < 2 * MIN_TRANSLATED:
            failures.append(f"{name} run: burst {first} with the rail off, {returned} downstream headers "
                            f"translated, fewer than {2 * MIN_TRANSLATED}")
    return failures


def first_differences(unknown, reference):
    # The first difference in each phase of the sequence, in order.
    with open(unknown) as left, open(reference) as right:
        header = left.readline().split()
        if header != right.readline().split() or header[2:] != PORTS:
            raise CheckError("output traces have unexpected columns")
        lines = 0
        found = {}
        for line_unknown, line_reference in zip(left, right):
            lines += 1
            phase = line_unknown.split()[1]
            if phase in found or line_unknown == line_reference or phase == "power_on":
                continue
            fields_unknown, fields_reference = line_unknown.split(), line_reference.split()
            for name, a, b in zip(header[2:], fields_unknown[2:], fields_reference[2:]):
                if a != b:
                    bit = next(len(a) - 1 - index for index in range(len(a)) if a[index] != b[index])
                    port = f"{name}[{bit}]" if len(a) > 1 else name
                    found[phase] = (port, f"{port} is {a[len(a) - 1 - bit]} against {b[len(b) - 1 - bit]} "
                                          f"in cycle {fields_unknown[0]} ({phase})")
                    break
            else:
                found[phase] = (None, f"traces differ in cycle {fields_unknown[0]} ({phase})")
        return list(found.values()), lines


# CAUSE IN A NETLIST
# From an output bit that differs, back through buffers to the cell that
# drives it and, for a clamp, on from its B pin to the flops and ports that
# set it, with what drives their scan enables.
PASS_THROUGH = re.compile(r"^(BUF|HB)")
FLOP = re.compile(r"^(SDF|DFF|ICG)")
SOURCE_DEPTH = 6


def netlist_design(path, pipe):
    directions = {}
    models = [os.path.join(os.path.dirname(path), "asap7_cells.v")] + sim.model_files()
    for model in models + [pipe, os.path.join(sim.HERE, "pipe_stub.sv")]:
        with open(model) as stream:
            directions.update(netlist.model_directions(stream.read()))
    module = netlist.read(path)["acamar_nat"]
    design = netlist.Design(module, directions)
    design.cells = {name: (cell, pins) for cell, name, pins in module.instances}
    return design


def driver(design, net):
    drivers = [item for item in design.drivers.get(net, []) if item[0]]
    return drivers[0] if len(drivers) == 1 else None


def inputs(design, instance):
    cell, pins = design.cells[instance]
    found = []
    for pin in pins:
        net = design.net(instance, pin)
        if net is not None and (instance, cell, pin) not in design.drivers.get(net, []):
            found.append((pin, net))
    return found


def behind_buffers(design, net):
    while True:
        item = driver(design, net)
        if item is None or not PASS_THROUGH.match(item[1]):
            return net, item
        net = design.net(item[0], "A")


def port_behind(design, net):
    net, item = behind_buffers(design, net)
    if item is None:
        ports = [pin for instance, cell, pin in design.drivers.get(net, []) if not instance]
        return ports[0] if ports else net
    return f"{item[0]} ({item[1]})"


def sources(design, net, depth=0):
    net, item = behind_buffers(design, net)
    if item is None:
        ports = [pin for instance, cell, pin in design.drivers.get(net, []) if not instance]
        return [f"port {ports[0]}" if ports else f"undriven net {net}"]
    instance, cell, _ = item
    if FLOP.match(cell):
        note = "".join(f", {pin} from {port_behind(design, design.net(instance, pin))}" for pin in ("SE", "SI")
                       if design.net(instance, pin) is not None)
        return [f"{instance} ({cell}{note})"]
    if depth >= SOURCE_DEPTH:
        return [f"{instance} ({cell})"]
    found = []
    for _, source in inputs(design, instance):
        found += sources(design, source, depth + 1)
    return found


def explain(design, port):
    net, item = behind_buffers(design, design.find(port))
    if item is None:
        return f"{port} has no driving cell"
    instance, cell, _ = item
    if "u_clamp" not in instance:
        return f"{port} is driven by {instance} ({cell})"
    enable = design.net(instance, "B")
    if enable is not None and enable.startswith("1'b"):
        return f"{port} passes {instance}, whose B is tied to {enable}"
    named = sorted(set(sources(design, enable)))
    return f"{port} passes {instance}, whose B is set by " + ", ".join(named)


def unknown_outputs(path):
    # Output bits left unknown in the reference run, per port, after the first
    # clear and outside scan shifting.
    counts = {}
    with open(path) as stream:
        header = stream.readline().split()
        for line in stream:
            fields = line.split()
            if int(fields[0]) < 400 or fields[1] == "scan_en":
                continue
            for name, value in zip(header[2:], fields[2:]):
                if "x" in value or "z" in value:
                    counts[name] = max(counts.get(name, 0), value.count("x") + value.count("z"))
    return counts


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(sim.BUILD, "clamp"))
    parser.add_argument("--netlist", choices=("rtl", "synth", "top"), default="rtl",
                        help="top: the netlist of --top-db with pipes 0 and 1 as RTL")
    parser.add_argument("--top-db")
    parser.add_argument("--clamps-off", action="store_true", help="damaged copy with the clamps left off")
    parser.add_argument("--collapsed-keys", action="store_true", help="damaged traffic whose keys fill two rows")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)

    folder = args.build
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    clashes = []
    if args.netlist == "top":
        if not args.top_db:
            raise CheckError("--netlist top needs --top-db")
        source, clashes = sim.write_netlist(args.top_db, folder, "acamar_nat")
        pipe = sim.elaborate("bind_pipe", folder)
    else:
        source, pipe = sim.views(args.netlist, folder)
    top = os.path.join(folder, "acamar_nat_clamp.v")
    clamps = prepare(source, top, args.clamps_off)

    files = [sim.cell_library(folder)] + sim.model_files() + [pipe, top]
    files += [os.path.join(sim.HERE, "pipe_stub.sv"), os.path.join(sim.HERE, "clamp_tb.sv")]
    includes = [sim.HERE]
    if args.collapsed_keys:
        collapse_keys(folder)
        includes.insert(0, folder)
    binary = sim.icarus("clamp_tb", files, folder, "clamp", includes=includes)

    runs = []
    for name, plusargs in (("unknown", ["+unknown"]), ("reference", [])):
        os.makedirs(os.path.join(folder, name))
        runs.append((binary, os.path.join(folder, name), "clamp", plusargs))
    (unknown_log, seconds), (reference_log, _) = sim.simulate_together(runs)

    failures = [f"netlist: {clash}" for clash in clashes]
    for name, log in (("unknown", unknown_log), ("reference", reference_log)):
        print(f"{name} run:")
        for line in log.splitlines():
            if line.startswith(("ERROR", "FIGURE", "clamp ", "STATUS", "cycles with", "moved", "burst")):
                print(f"  {line}")
            if line.startswith("ERROR"):
                failures.append(f"{name} run: {line[len('ERROR '):]}")
            if line.startswith("moved") and re.search(r" 0\b", line):
                failures.append(f"{name} run: an output stream carried nothing ({line})")
        for expected in ("DONE errors", "moved", "FIGURE clamp_latency_edges"):
            if expected not in log:
                failures.append(f"{name} run: no '{expected}' line")
        failures += rail_off_bursts(name, log)

    differences, cycles = first_differences(os.path.join(folder, "unknown", "outputs.txt"),
                                            os.path.join(folder, "reference", "outputs.txt"))
    failures[:0] = [f"X from pipes 2 and 3 reaches {difference}" for _, difference in differences]
    if args.netlist == "top" and differences:
        design = netlist_design(top, pipe)
        for port in dict.fromkeys(port for port, _ in differences if port):
            print(f"cause: {explain(design, port)}")
    if cycles < 1000:
        failures.append(f"only {cycles} cycles traced")
    left = unknown_outputs(os.path.join(folder, "reference", "outputs.txt"))
    print("output bits unknown in both runs after cycle 400, scan_en aside: "
          + (", ".join(f"{name} {count}" for name, count in left.items()) or "none"))
    return failures, (f"{cycles} cycles, {clamps} clamp cells, outputs equal to the reference run, "
                      f"at least {MIN_TRANSLATED} headers translated by each live pipe in every burst with the rail off")


if __name__ == "__main__":
    sim.main("gate clamp", body)
