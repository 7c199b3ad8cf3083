#!/usr/bin/env python3
"""Flat timing of acamar_nat: both levels' netlists, each pipe copy's parasitics, every mode at SS and FF."""
import argparse
import concurrent.futures
import os
import re
import signal
import subprocess
import sys
import time

MODES = {
    "func": ["constraints/acamar_nat/func.sdc"],
    "half": ["constraints/acamar_nat/func.sdc", "constraints/acamar_nat/half.sdc"],
    "shift": ["constraints/acamar_nat/shift.sdc"],
}
CORNERS = ("SS", "FF")
CLASSES = ("input", "output", "top", "top_pipe", "pipe_top", "pipe")
CHECKS = ("setup", "hold")

RESULT = re.compile(r"^flat result (\w+) (\w+) setup (-?[\d.]+) tns (-?[\d.]+) hold (-?[\d.]+)$", re.M)
ANNOTATION = re.compile(r"^flat annotation unannotated_drivers (\d+)$", re.M)
CLOCKS = re.compile(r"^flat clocks stopped top (\d+) pipe (\d+) one_edge top (\d+) pipe (\d+)$", re.M)
CLOCK = re.compile(r"^flat clock (\w+) (\S+) latency (-?[\d.]+)$", re.M)
PATHS = re.compile(r"^flat paths (\w+) (\w+) (\w+) (setup|hold) (-?[\d.]+) (\S+) (\S+)$", re.M)
REFERENCE = re.compile(r"^flat reference (\w+) (?:mean (-?[\d.]+)|ideal)$", re.M)
CREATE_CLOCK = re.compile(r"^create_clock -name (\S+) ")
PORT_DELAY = re.compile(r"^set_(?:input|output)_delay -?[\d.]+ -clock \[get_clocks \{(\w+)\}\] (.*)$")
REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")


class CheckError(Exception):
    pass


def wait_for_memory(args):
    """Hold a session back while the machine has less than --min-free-gb available."""
    deadline = time.monotonic() + args.timeout
    while True:
        with open("/proc/meminfo") as meminfo:
            fields = dict(line.split(":", 1) for line in meminfo)
        available = int(fields["MemAvailable"].split()[0]) / 2**20
        if available >= args.min_free_gb:
            return
        if time.monotonic() > deadline:
            raise CheckError(f"{available:.1f} GB available after {args.timeout} s, {args.min_free_gb} GB needed")
        time.sleep(30)


def run(args, command, env, log):
    """A session stopped from outside (SIGTERM or SIGKILL) is started again, up to --restarts times: a shared
    machine's memory guard stops the largest process when memory runs short. A crash is never run again."""
    for _ in range(args.restarts + 1):
        wait_for_memory(args)
        with open(log, "w") as out:
            try:
                done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"timed out after {args.timeout} s, see {log}")
        if done.returncode not in (-signal.SIGTERM, -signal.SIGKILL):
            break
        print(f"flat: {os.path.basename(log)} stopped by signal {-done.returncode}", flush=True)
    if done.returncode != 0:
        raise CheckError(f"exit {done.returncode}, see {log}")


def reference_files(folder, mode, corner):
    stem = os.path.join(folder, f"reference_{mode}_{corner}")
    return stem + ".sdc", stem + ".log"


def run_reference(args, mode, corner):
    sdc, log = reference_files(args.out, mode, corner)
    env = dict(os.environ)
    env.update(
        LEFS=" ".join(args.lefs),
        LIBS=" ".join(args.libs[corner] + [args.pipe_libs[corner]]),
        TOP_NETLIST=args.top_netlist,
        TOP_SPEF=args.top_spef,
        SDC_FILES=" ".join(MODES[mode]),
        REFERENCE_SDC=sdc,
    )
    run(args, ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "tests/flat/reference.tcl"], env, log)


def read_reference(folder, mode, corner, extracted):
    """The top's own constraints and the one register clock pin that each clock's port delays count from."""
    sdc, log = reference_files(folder, mode, corner)
    for path in (sdc, log):
        if not os.path.isfile(path):
            raise CheckError(f"missing reference output {path}")
    means = {clock: None if mean is None else float(mean) for clock, mean in REFERENCE.findall(open(log).read())}

    text = open(sdc).read().replace("\\\n", " ")
    clocks = set()
    named = {}
    for line in text.splitlines():
        match = CREATE_CLOCK.match(line)
        if match:
            clocks.add(match.group(1))
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = PORT_DELAY.match(line)
        if match is None:
            raise CheckError(f"unread port delay in {sdc}: {line[:120]}")
        clock = match.group(1)
        if clock not in means:
            raise CheckError(f"no reference line for clock {clock} in {log}")
        pins = REFERENCE_PIN.findall(match.group(2))
        if extracted and means[clock] is None:
            raise CheckError(f"{clock} is ideal on extracted parasitics, see {log}")
        if extracted and len(pins) != 1:
            raise CheckError(f"a port delay on {clock} counts from {pins or 'the ideal edge'}: {line[:120]}")
        if not extracted and pins:
            raise CheckError(f"a port delay on {clock} counts from {pins} without a clock tree: {line[:120]}")
        named.setdefault(clock, set()).update(pins)
    if not clocks:
        raise CheckError(f"no clock in {sdc}")
    if not named:
        raise CheckError(f"no port delay in {sdc}")
    missing = clocks - set(means)
    if missing:
        raise CheckError(f"no reference line for clock {', '.join(sorted(missing))} in {log}")
    references = {}
    for clock, pins in named.items():
        if len(pins) > 1:
            raise CheckError(f"the port delays on {clock} count from {len(pins)} pins: {', '.join(sorted(pins))}")
        references[clock] = (pins.pop(), means[clock]) if pins else None
    return sdc, references


def run_flat(args, mode, corner, sdc, pins):
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    env = dict(os.environ)
    env.update(
        LIBS=" ".join(args.libs[corner]),
        TOP_NETLIST=args.top_netlist,
        PIPE_NETLIST=args.pipe_netlist,
        TOP_SPEF=args.top_spef,
        PIPE_SPEF=args.pipe_spef,
        REFERENCE_SDC=sdc,
        REFERENCE_PINS=" ".join(f"{clock} {pin[0] if pin else 'ideal'}" for clock, pin in sorted(pins.items())),
        MODE=mode,
        CORNER=corner,
        OUT_DIR=args.out,
    )
    run(args, ["sta", "-no_init", "-no_splash", "-exit", "tests/flat/flat_timing.tcl"], env, log)


def read_flat(folder, mode, corner, pins):
    log = os.path.join(folder, f"{mode}_{corner}.log")
    if not os.path.isfile(log):
        raise CheckError(f"missing session log {log}")
    text = open(log).read()
    result = RESULT.search(text)
    annotation = ANNOTATION.search(text)
    if result is None or annotation is None or result.group(1, 2) != (mode, corner):
        raise CheckError(f"no result line, see {log}")
    clocks = CLOCKS.search(text)
    if clocks is None:
        raise CheckError(f"no clocked register line, see {log}")
    figures = dict(setup=float(result.group(3)), tns=float(result.group(4)), hold=float(result.group(5)),
                   bare=int(annotation.group(1)), stopped=tuple(map(int, clocks.group(1, 2))),
                   one_edge=tuple(map(int, clocks.group(3, 4))), clocks={}, paths={})
    for clock, pin, latency in CLOCK.findall(text):
        figures["clocks"][clock] = (pin, float(latency))
    for clock, pin in pins.items():
        if pin and figures["clocks"].get(clock, (None,))[0] != pin[0]:
            raise CheckError(f"no clock line for {clock} at {pin[0]}, see {log}")
    for found in PATHS.findall(text):
        if found[:2] == (mode, corner):
            figures["paths"][found[2], found[3]] = (float(found[4]), found[5], found[6])
    for name in CLASSES:
        for check in CHECKS:
            if (name, check) not in figures["paths"]:
                raise CheckError(f"no {check} line for class {name}, see {log}")
    return figures


def parallel(args, work, jobs):
    """Run work(mode, corner) for every pair; a failed pair is named and the rest go on."""
    errors = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {job: pool.submit(work, *job) for job in jobs}
        for job, future in futures.items():
            try:
                future.result()
            except CheckError as error:
                errors[job] = str(error)
    return errors


def read_all(jobs, read, errors):
    """read(mode, corner) for every pair whose session ran."""
    results = {}
    for job in jobs:
        if job not in errors:
            try:
                results[job] = read(*job)
            except CheckError as error:
                errors[job] = str(error)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--pipe-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--pipe-spef", required=True)
    parser.add_argument("--slow-libs", required=True, nargs="+")
    parser.add_argument("--fast-libs", required=True, nargs="+")
    parser.add_argument("--lefs", required=True, nargs="+")
    parser.add_argument("--slow-pipe-lib", required=True)
    parser.add_argument("--fast-pipe-lib", required=True)
    parser.add_argument("--references", help="take the top's own sessions from this folder instead of running them")
    parser.add_argument("--results", help="take the flat sessions' logs from this folder instead of running them")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--min-free-gb", type=float, default=0)
    parser.add_argument("--restarts", type=int, default=2)
    args = parser.parse_args()
    args.libs = {"SS": args.slow_libs, "FF": args.fast_libs}
    args.pipe_libs = {"SS": args.slow_pipe_lib, "FF": args.fast_pipe_lib}

    source_file = os.path.splitext(args.top_spef)[0] + ".source"
    for path in (args.top_netlist, args.pipe_netlist, args.top_spef, args.pipe_spef, source_file,
                 *args.slow_libs, *args.fast_libs, *args.lefs, args.slow_pipe_lib, args.fast_pipe_lib):
        if not os.path.isfile(path):
            sys.exit(f"flat: FAIL, missing input {path}")
    os.makedirs(args.out, exist_ok=True)
    extracted = open(source_file).read().strip() == "extracted"
    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]

    # REFERENCES
    errors = {}
    if args.references is None:
        errors = parallel(args, lambda mode, corner: run_reference(args, mode, corner), jobs)
    references = read_all(jobs, lambda mode, corner: read_reference(args.references or args.out, mode, corner,
                                                                    extracted), errors)
    if errors:
        for job, error in errors.items():
            print(f"flat: {' '.join(job)}: {error}")
        print("flat: FAIL")
        sys.exit(1)

    # FLAT SESSIONS
    if args.results is None:
        errors = parallel(args, lambda mode, corner: run_flat(args, mode, corner, *references[mode, corner]), jobs)
    rows = read_all(jobs, lambda mode, corner: read_flat(args.results or args.out, mode, corner,
                                                         references[mode, corner][1]), errors)
    failed = [f"{' '.join(job)}: {error}" for job, error in errors.items()]

    lines = [f"{'mode':6} {'corner':6} {'setup ps':>9} {'TNS ps':>11} {'hold ps':>8} {'bare':>5} {'stopped':>9} {'one edge':>11}"]
    for job in jobs:
        if job in rows:
            figures = rows[job]
            lines.append(f"{job[0]:6} {job[1]:6} {figures['setup']:9.1f} {figures['tns']:11.1f} "
                         f"{figures['hold']:8.1f} {figures['bare']:5d} {'%d+%d' % figures['stopped']:>9} "
                         f"{'%d+%d' % figures['one_edge']:>11}")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'clock':8} {'reference pin':60} {'mean ps':>8} {'flat ps':>8}")
    for job in jobs:
        if job in rows:
            for clock, pin in sorted(references[job][1].items()):
                if pin:
                    flat = rows[job]["clocks"][clock][1]
                    lines.append(f"{job[0]:6} {job[1]:6} {clock:8} {pin[0]:60} {pin[1]:8.1f} {flat:8.1f}")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'class':9} {'check':6} {'slack ps':>9}  path")
    for job in jobs:
        if job not in rows:
            continue
        figures = rows[job]
        for name in CLASSES:
            for check in CHECKS:
                slack, start, end = figures["paths"][name, check]
                lines.append(f"{job[0]:6} {job[1]:6} {name:9} {check:6} {slack:9.1f}  {start} -> {end}")
                if slack < 0:
                    failed.append(f"{job[0]} {job[1]}: {name} {check} {slack:.1f} ps")
        if figures["bare"]:
            failed.append(f"{job[0]} {job[1]}: {figures['bare']} drivers without parasitics")
        if sum(figures["one_edge"]):
            failed.append(f"{job[0]} {job[1]}: register clock pins that see one clock edge only, {figures['one_edge'][0]}"
                          f" in the top and {figures['one_edge'][1]} in the pipes, so their paths are not timed")

    lines += [f"flat: {line}" for line in failed]
    lines.append("flat: FAIL" if failed else "flat: PASS")
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
