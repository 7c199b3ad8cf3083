import argparse
import os
import re
import shutil

import netlist
import sim
from sim import CheckError

CHAINS = {"bind_pipe": list(range(0, 8)), "acamar_nat": list(range(0, 41))}
# Top chains 0 to 31 are the pipes' own, chain c of pipe p on bit 8 p + c.
# Pipes 2 and 3 are on VDD_PIPE, so a chain that holds anything else crosses a rail.
PIPE_CHAINS = 8
SYNCHRONIZER = re.compile(r"sync|meta", re.IGNORECASE)
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
# Cells that a chain may pass between two flops: buffers, inverters, hold
# buffers and the AND2 clamps on the outputs of pipes 2 and 3. Repair strings
# up to nine buffers on the long hops of a routed top, so a hop may pass 32.
THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|AND2)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
# A flop with an asynchronous reset has no scan twin in the kit, so it keeps
# its master behind an AO22 whose A2 is the scan input.
SCAN_MUX = re.compile(r"^AO22")
DEPTH = 32


# CHAIN TRACE
def next_stops(design, net, parity, depth=0):
    # Loads that end a hop from this net: a scan flop's SI, a block's scan_in or
    # an output port, reached through at most DEPTH pass-through cells.
    stops = []
    for instance, cell, pin in design.loads.get(net, []):
        if cell == "port":
            if pin.startswith("scan_out["):
                stops.append(("port", pin, parity))
        elif SCAN_FLOP.match(cell):
            if pin == "SI":
                stops.append(("flop", instance, parity))
        elif SCAN_MUX.match(cell):
            if pin == "A2":
                flops = [load for load in design.loads.get(design.outputs[instance], [])
                         if PLAIN_FLOP.match(load[1]) and load[2] == "D"]
                if len(flops) == 1:
                    stops.append(("flop", flops[0][0], parity))
        elif cell in design.blocks:
            if pin.startswith("scan_in["):
                stops.append(("block", (instance, cell, pin), parity))
        elif THROUGH.match(cell) and depth < DEPTH:
            output = design.outputs[instance]
            stops += next_stops(design, output, parity ^ bool(INVERTING.match(cell)), depth + 1)
    return stops


def single_driver(design, net):
    drivers = design.drivers.get(net, [])
    if len(drivers) != 1:
        names = ", ".join(f"{instance or 'port'}/{pin}" for instance, _, pin in drivers) or "nothing"
        return f"net {net} is driven by {names}"
    return None


def trace(design, number, block_chains):
    # Returns (flop count, inversion parity, segments, problem or None).
    net = design.find(f"scan_in[{number}]")
    length, parity, segments = 0, 0, []
    visited = set()
    while True:
        stops = next_stops(design, net, 0)
        if len(stops) != 1:
            where = segments[-1] if segments else f"scan_in[{number}]"
            if not stops:
                return length, parity, segments, f"ends after {where}"
            names = ", ".join(str(stop[1]) for stop in stops[:4])
            return length, parity, segments, f"forks after {where} to {names}"
        kind, item, hop_parity = stops[0]
        parity ^= hop_parity
        if kind == "port":
            if item != f"scan_out[{number}]":
                return length, parity, segments, f"reaches {item}"
            return length, parity, segments, None
        if kind == "flop":
            if item in visited:
                return length, parity, segments, f"loops at {item}"
            visited.add(item)
            problem = single_driver(design, design.net(item, "QN"))
            length += 1
            parity ^= 1
            segments.append(item)
            if problem:
                return length, parity, segments, problem
            net = design.net(item, "QN")
        else:
            instance, cell, pin = item
            chain = int(pin[len("scan_in["):-1])
            block_length, block_parity, block_problem = block_chains[cell][chain]
            if block_problem:
                return length, parity, segments, f"passes {instance} chain {chain}, which {block_problem}"
            length += block_length
            parity ^= block_parity
            segments.append(f"{instance} chain {chain}")
            net = design.net(instance, f"scan_out[{chain}]")
            if net is None:
                return length, parity, segments, f"{instance} scan_out[{chain}] is not connected"


def load_design(module, directions, blocks):
    design = netlist.Design(module, directions)
    design.blocks = blocks
    design.outputs = {}
    for net, drivers in design.drivers.items():
        for instance, cell, pin in drivers:
            if instance:
                design.outputs[instance] = net
    return design


# RAILS AND NOTES
def rail_crossings(level, results):
    if level != "acamar_nat":
        return []
    problems = []
    for number, (_, _, segments, problem) in results.items():
        if problem:
            continue
        if number < 4 * PIPE_CHAINS:
            expected = [f"u_pipe{number // PIPE_CHAINS} chain {number % PIPE_CHAINS}"]
            if segments != expected:
                problems.append(f"{level} chain {number} holds {len(segments)} segments, not only {expected[0]}")
        elif any(" chain " in segment for segment in segments):
            problems.append(f"{level} chain {number} passes a pipe")
    return problems


def notes(level, module, results):
    chained = {segment for _, _, segments, _ in results.values() for segment in segments}
    plain = sorted(name for cell, name, _ in module.instances if PLAIN_FLOP.match(cell) and name not in chained)
    if plain:
        print(f"note: {level} has {len(plain)} flops outside the chains: {', '.join(plain)}")
    for number, (_, _, segments, problem) in sorted(results.items()):
        if segments and not problem and SYNCHRONIZER.search(segments[-1]):
            print(f"note: {level} chain {number} ends on {segments[-1]}")


# DAMAGE
def cut_link(path, target, chain, segments):
    # The SI of the middle flop of the chain is left unconnected.
    flop = segments[len(segments) // 2]
    with open(path) as stream:
        text = stream.read()
    start = text.find(" " + flop + " ")
    if start < 0:
        raise CheckError(f"instance {flop} not found in {path}")
    end = text.find(";", start)
    block = text[start:end]
    damaged = re.sub(r"\.SI\([^)]*\)", ".SI()", block)
    if damaged == block:
        raise CheckError(f"no SI connection on {flop}")
    with open(target, "w") as stream:
        stream.write(text[:start] + damaged + text[end:])
    print(f"damaged copy: chain {chain} cut at the SI of {flop} (flop {len(segments) // 2 + 1} of {len(segments)})")


# SIMULATION FILES
def dut_include(module, path, chains):
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = len(module.bits(port))
        if port in ("clk", "ref_clk"):
            value = "clk"
        elif port in ("scan_en", "test_mode", "rst_n", "ref_rst_n", "pipe_pwr_good"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    with open(path, "w") as stream:
        stream.write(f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );\n")
    if len(module.bits("scan_in")) != len(chains):
        raise CheckError(f"{module.name} has {len(module.bits('scan_in'))} scan inputs, expected {len(chains)}")


def check_level(level, folder, source_db, block_files, block_results, cut=None):
    os.makedirs(folder, exist_ok=True)
    database = os.path.join(folder, "place.odb")
    shutil.copyfile(sim.need_file(source_db), database)
    written = os.path.join(folder, f"{level}.v")
    sim.need_tool("openroad")
    sim.run(["openroad", "-python", "-no_splash", "-threads", "4", "-exit",
             os.path.join(sim.HERE, "write_netlist.py"), database, written], os.path.join(folder, "write.log"))
    with open(os.path.join(folder, "write.log")) as stream:
        log = stream.read()
    if f"WROTE {written}" not in log:
        raise CheckError(f"no netlist written from {database}")
    clashes = [line[len("CLASH "):].strip() for line in log.splitlines() if line.startswith("CLASH ")]

    library = sim.cell_library(folder)
    directions = {}
    for path in [library] + sim.model_files():
        with open(path) as stream:
            directions.update(netlist.model_directions(stream.read()))
    blocks = {}
    for path in block_files:
        for name, module in netlist.read(path).items():
            blocks[name] = module.directions
    directions.update(blocks)

    modules = netlist.read(written)
    module = modules[level]
    design = load_design(module, directions, blocks)
    chains = CHAINS[level]
    results = {number: trace(design, number, block_results) for number in chains}

    simulated = written
    if cut:
        intact = [number for number in chains if results[number][3] is None]
        if not intact:
            raise CheckError("no intact chain to cut")
        cut = intact[0]
        simulated = os.path.join(folder, f"{level}_cut.v")
        cut_link(written, simulated, cut, results[cut][2])
        design = load_design(netlist.read(simulated)[level], directions, blocks)
        results = {number: trace(design, number, block_results) for number in chains}

    with open(os.path.join(folder, "chains.txt"), "w") as stream:
        for number in chains:
            length, parity, _, _ = results[number]
            stream.write(f"{max(length, 1)} {parity}\n")
    dut_include(module, os.path.join(folder, "dut.vh"), chains)
    longest = max(result[0] for result in results.values())
    files = [library] + sim.model_files() + block_files + [simulated]
    files.append(os.path.join(sim.HERE, "scan_tb.sv"))
    binary = sim.icarus("scan_tb", files, folder, "scan",
                        defines=[f"CHAINS={len(chains)}", f"LONGEST={longest}"], includes=[folder])
    output, seconds = sim.simulate(binary, folder, "scan")

    failures = [f"{level}: {clash}" for clash in clashes]
    failures += rail_crossings(level, results)
    notes(level, module, results)
    shifted = {}
    for line in output.splitlines():
        match = re.match(r"CHAIN (\d+) (ok|wrong) (.*)", line)
        if match:
            shifted[int(match.group(1))] = None if match.group(2) == "ok" else match.group(3)
    if "DONE" not in output:
        failures.append(f"{level}: simulation did not finish")
    summary = {}
    for number in chains:
        length, parity, segments, problem = results[number]
        if problem:
            failures.append(f"{level} chain {number} {problem}")
        if number not in shifted:
            failures.append(f"{level} chain {number}: no result from the simulation")
        elif shifted[number]:
            failures.append(f"{level} chain {number} shifts {shifted[number]}")
        summary[number] = (length, parity, problem or shifted.get(number))
    return failures, summary, results, seconds


def report(level, summary):
    lengths = [length for length, _, _ in summary.values()]
    print(f"{level}: {len(summary)} chains, {min(lengths)} to {max(lengths)} flops")
    for number, (length, parity, problem) in sorted(summary.items()):
        state = problem or "shifts"
        print(f"  chain {number:2d}  {length:5d} flops  {'inverting' if parity else 'true     '}  {state}")


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(sim.BUILD, "scan"))
    parser.add_argument("--pipe-db", default=os.path.join(sim.ROOT, "build", "bind_pipe", "place.odb"))
    parser.add_argument("--top-db", default=os.path.join(sim.ROOT, "build", "acamar_nat", "place.odb"))
    parser.add_argument("--pipe-only", action="store_true")
    parser.add_argument("--cut", action="store_true", help="cut one link of an intact pipe chain in a copy")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)

    pipe_folder = os.path.join(args.build, "bind_pipe")
    failures, summary, results, _ = check_level("bind_pipe", pipe_folder, args.pipe_db, [], {}, cut=args.cut)
    report("bind_pipe", summary)
    text = f"bind_pipe {len(summary)} chains"
    if args.pipe_only or args.cut:
        return failures, text

    pipe_netlist = os.path.join(pipe_folder, "bind_pipe.v")
    block_results = {"bind_pipe": {number: (length, parity, problem)
                                   for number, (length, parity, _, problem) in results.items()}}
    top_failures, top_summary, _, _ = check_level("acamar_nat", os.path.join(args.build, "acamar_nat"),
                                                  args.top_db, [pipe_netlist], block_results)
    report("acamar_nat", top_summary)
    return failures + top_failures, text + f", acamar_nat {len(top_summary)} chains"


if __name__ == "__main__":
    sim.main("gate scan", body)
