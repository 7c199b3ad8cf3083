import json
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BUILD = os.path.join(ROOT, "build", "gate")
KIT = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "asap7", "verilog", "stdcell")
KIT_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
FLAVOURS = ("R", "L", "SL")
CLOCK_GATE = os.path.join(HERE, "icg.v")
MODELS = [os.path.join(HERE, "fakeram_256x128.sv"),
          os.path.join(HERE, "fakeram7_256x256.sv"), os.path.join(ROOT, "models", "fakeram7_128x64.sv")]
TIME_LIMIT = 3600


class CheckError(Exception):
    pass


def need_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"{name} not found")


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return path


def run(command, log, cwd=None, limit=TIME_LIMIT):
    start = time.time()
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=limit)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {limit} s, log in {log}")
    if done.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed ({done.returncode}), log in {log}\n" + "\n".join(tail))
    return time.time() - start


# CELL LIBRARY
def gate_model(name):
    with open(need_file(CLOCK_GATE)) as stream:
        model = stream.read()
    model, count = re.subn(r"^module ICGx2_ASAP7_75t_R\b", f"module {name}", model, flags=re.MULTILINE)
    if count != 1:
        raise CheckError(f"no clock gate module in {CLOCK_GATE}")
    return model.strip() + "\n"


# The kit's models are written for the R flavour only, so every module is also
# emitted under its L and SL names. Icarus refuses the edge-sensitive ifnone
# paths, and the specify blocks carry no delays, so those lines are dropped.
# Flop and latch outputs get 10 ps: the clock trees are zero-delay buffers and
# clock gates, and without it a flop on a shorter clock path would change its
# output before a flop on a longer one had sampled it.
def cell_library(folder):
    need_file(CLOCK_GATE)
    for name in KIT_FILES:
        need_file(os.path.join(KIT, name))
    path = os.path.join(folder, "asap7_cells.v")
    parts = []
    for name in KIT_FILES:
        with open(os.path.join(KIT, name)) as stream:
            text = stream.read()
        text = "\n".join(line for line in text.splitlines() if not line.strip().startswith("ifnone"))
        # The gates that only form timing-check conditions are left out to save events.
        text = re.sub(r"^\s*// Additional timing gates$.*?^(?=\s*specify$)", "", text, flags=re.MULTILINE | re.DOTALL)
        if "SEQ" in name:
            text = re.sub(r"^(\s*)buf \((QN?|Q), ", r"\1buf #(0.01) (\2, ", text, flags=re.MULTILINE)
            # Every clock gate of the kit takes the latch model of tests/gate/icg.v.
            text = re.sub(r"^module (ICG\w+).*?^endmodule\s*$", lambda match: gate_model(match.group(1)), text,
                          flags=re.MULTILINE | re.DOTALL)
        parts.append(text)
    base = "\n".join(parts)
    library = [base]
    for flavour in FLAVOURS[1:]:
        renamed = re.sub(r"^(module \w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", base, flags=re.MULTILINE)
        library.append(renamed)
    with open(path, "w") as stream:
        stream.write("\n".join(library))
    return path


# DESIGN VIEWS
# Icarus cannot read the RTL as written, so Yosys elaborates it (read_slang,
# proc) and writes it back as plain Verilog. Conditions become ?: operators,
# which merge both sides of an unknown select, as the RTL means. The pipe is
# elaborated on its own and stays a separate module at the top.
LIBERTY = ["asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
           "fakeram_256x128.lib", "fakeram7_256x256.lib", "fakeram7_128x64.lib"]


def design_files(level):
    with open(need_file(os.path.join(ROOT, "designs", f"{level}.json"))) as stream:
        return [need_file(os.path.join(ROOT, path)) for path in json.load(stream)["files"]]


def elaborate(level, folder, black_boxes=(), replace=None):
    need_tool("yosys")
    kit_lib = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "asap7", "lib", "NLDM")
    target = os.path.join(folder, f"{level}_rtl.v")
    lines = [f"read_liberty -lib {need_file(os.path.join(kit_lib, name))}" for name in LIBERTY]
    options = ["-D SYNTHESIS", f"--top {level}", "--ignore-assertions"]
    options += [f"--blackboxed-module {name}" for name in black_boxes]
    files = [(replace or {}).get(os.path.relpath(path, ROOT), path) for path in design_files(level)]
    lines += [f"read_slang {' '.join(options)} {' '.join(files)}",
              f"hierarchy -check -top {level}", "proc", "bwmuxmap", "chformal -remove", "delete t:$print", "opt_clean",
              f"write_verilog -noattr {target}"]
    script = os.path.join(folder, f"{level}_rtl.ys")
    with open(script, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", script], os.path.join(folder, f"{level}_rtl.log"))
    with open(target) as stream:
        text = stream.read()
    # Blocks are instantiated without the parameters that elaboration left on them.
    for name in black_boxes:
        text = re.sub(rf"\b{name}\s*#\(.*?\)\s*(\S+)\s*\(", rf"{name} \1 (", text, flags=re.DOTALL)
    with open(target, "w") as stream:
        stream.write(text)
    return target


def views(kind, folder, replace=None):
    # Top and pipe in one form: "rtl" (elaborated) or "synth" (the flow's netlists).
    if kind == "rtl":
        return elaborate("acamar_nat", folder, ["bind_pipe"], replace), elaborate("bind_pipe", folder, (), replace)
    if replace:
        raise CheckError("a changed source needs the rtl view")
    copies = []
    for level in ("acamar_nat", "bind_pipe"):
        target = os.path.join(folder, f"{level}_synth.v")
        shutil.copyfile(need_file(os.path.join(ROOT, "build", level, "synth.v")), target)
        copies.append(target)
    return copies


def write_netlist(database, folder, level):
    # The placed or routed database as a flat netlist, with the names that
    # write_verilog would short to a port listed as failures.
    need_tool("openroad")
    target = os.path.join(folder, f"{level}_netlist.v")
    log = os.path.join(folder, f"{level}_netlist.log")
    run(["openroad", "-python", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "write_netlist.py"),
         need_file(database), target], log)
    with open(log) as stream:
        text = stream.read()
    if f"WROTE {target}" not in text:
        raise CheckError(f"no netlist written from {database}, log in {log}")
    clashes = [line[len("CLASH "):].strip() for line in text.splitlines() if line.startswith("CLASH ")]
    return target, clashes


def model_files():
    return [need_file(path) for path in MODELS]


def icarus(top, files, folder, output, defines=(), includes=()):
    need_tool("iverilog")
    need_tool("vvp")
    for path in files:
        need_file(path)
    binary = os.path.join(folder, output + ".vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", top]
    command += [f"-D{item}" for item in defines]
    command += [f"-I{item}" for item in includes]
    command += files
    run(command, os.path.join(folder, output + ".compile.log"))
    return binary


def simulate(binary, folder, output, plusargs=()):
    log = os.path.join(folder, output + ".log")
    seconds = run(["vvp", "-n", binary] + list(plusargs), log, cwd=folder)
    with open(log) as stream:
        return stream.read(), seconds


def simulate_together(runs):
    # Independent runs side by side, one thread each.
    with ThreadPoolExecutor(max_workers=len(runs)) as pool:
        futures = [pool.submit(simulate, *run) for run in runs]
        return [future.result() for future in futures]


def verdict(name, failures, summary):
    if failures:
        print(f"{name}: FAIL, {failures[0]}" + (f" (+{len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    print(f"{name}: PASS, {summary}")
    return 0


def main(name, body):
    start = time.time()
    try:
        failures, summary = body()
    except CheckError as error:
        print(str(error), file=sys.stderr)
        failures, summary = [str(error).splitlines()[0]], ""
    except Exception as error:
        traceback.print_exc()
        failures, summary = [f"{type(error).__name__}: {error}"], ""
    for failure in failures:
        print(f"  {failure}")
    code = verdict(name, failures, summary + f", {time.time() - start:.0f} s")
    sys.exit(code)
