import argparse
import os
import re
import shutil

import clamp
import sim
from sim import CheckError

BURSTS = 13
MIN_CYCLES = 2000
MIN_PORTS = 40

# The damaged copy lets pipes 2 and 3 out of reset as soon as rst_n allows,
# so that they come back from a lost rail with whatever they held.
DAMAGED_FILE = "rtl/pipe_power.sv"
DAMAGED_LINE = "  assign pipe23_release = pwr_good_stable && !clamp_en;\n"


def damage(folder):
    with open(sim.need_file(os.path.join(sim.ROOT, DAMAGED_FILE))) as stream:
        text = stream.read()
    if text.count(DAMAGED_LINE) != 1:
        raise CheckError(f"the release of pipes 2 and 3 is not found once in {DAMAGED_FILE}")
    target = os.path.join(folder, os.path.basename(DAMAGED_FILE))
    with open(target, "w") as stream:
        stream.write(text.replace(DAMAGED_LINE, "  assign pipe23_release = 1'b1;\n"))
    print(f"damaged copy: {DAMAGED_FILE} without the reset of pipes 2 and 3 after power-up")
    return {DAMAGED_FILE: target}


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(sim.BUILD, "power"))
    parser.add_argument("--clamps-off", action="store_true", help="damaged copy with the clamps left off")
    parser.add_argument("--no-pipe-reset", action="store_true", help="damaged copy without the pipe 2 and 3 reset")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)

    folder = args.build
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    replace = damage(folder) if args.no_pipe_reset else None
    source, pipe = sim.views("rtl", folder, replace)
    top = os.path.join(folder, "acamar_nat_power.v")
    clamps = clamp.prepare(source, top, args.clamps_off, stub="pipe_rail")

    files = [sim.cell_library(folder)] + sim.model_files() + [pipe, top]
    files += [os.path.join(sim.HERE, "pipe_rail.sv"), os.path.join(sim.HERE, "power_tb.sv")]
    binary = sim.icarus("power_tb", files, folder, "power", includes=[sim.HERE])

    runs = []
    for name, plusargs in (("unknown", ["+unknown"]), ("reference", [])):
        os.makedirs(os.path.join(folder, name))
        runs.append((binary, os.path.join(folder, name), "power", plusargs))
    (unknown_log, _), (reference_log, _) = sim.simulate_together(runs)

    failures = []
    figures = {}
    for name, log in (("unknown", unknown_log), ("reference", reference_log)):
        print(f"{name} run:")
        for line in log.splitlines():
            if line.startswith(("ERROR", "step", "burst", "checked", "moved")):
                print(f"  {line}")
            if line.startswith("ERROR"):
                failures.append(f"{name} run: {line[len('ERROR '):]}")
            if line.startswith("moved") and re.search(r" 0\b", line):
                failures.append(f"{name} run: an output stream carried nothing ({line})")
        for expected in ("DONE errors 0", "checked", "bursts", "moved"):
            if expected not in log:
                failures.append(f"{name} run: no '{expected}' line")
        match = re.search(r"^checked (\d+) cycles, (\d+) unknown outputs$", log, re.MULTILINE)
        bursts = re.search(r"^bursts (\d+), public ports compared (\d+)$", log, re.MULTILINE)
        if match and bursts:
            figures[name] = [int(value) for value in match.groups() + bursts.groups()]
            cycles, unknown, count, ports = figures[name]
            if unknown:
                failures.append(f"{name} run: {unknown} unknown outputs")
            if cycles < MIN_CYCLES:
                failures.append(f"{name} run: only {cycles} cycles checked")
            if count != BURSTS:
                failures.append(f"{name} run: {count} bursts, expected {BURSTS}")
            if ports < MIN_PORTS:
                failures.append(f"{name} run: only {ports} public ports compared")

    differences, cycles = clamp.first_differences(os.path.join(folder, "unknown", "outputs.txt"),
                                                  os.path.join(folder, "reference", "outputs.txt"))
    failures[:0] = [f"X from pipes 2 and 3 reaches {difference}" for _, difference in differences]
    checked, _, bursts, ports = figures.get("unknown", (0, 0, 0, 0))
    return failures, (f"{cycles} cycles traced, {checked} checked without an unknown output, {clamps} clamp cells, "
                      f"{bursts} bursts translated, {ports} public ports kept, outputs equal to the reference run")


if __name__ == "__main__":
    sim.main("gate power", body)
