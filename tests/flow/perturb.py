import os
import re
import shutil
import subprocess
import sys

import odb

# Each case damages a copy of a placed database or of its SDC, and the flow's
# checks must fail on it with the named message.
level, source, folder = sys.argv[1], sys.argv[2], sys.argv[3]
shutil.rmtree(folder, ignore_errors=True)
os.makedirs(folder)
sdc = os.path.join("constraints", level, "func.sdc")


def load():
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    return db, db.getChip().getBlock()


def way_macros(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                  key=lambda inst: inst.getBBox().xMin())


# DATABASE CASES
def pin_on_m6(block):
    term = block.findBTerm("req_valid")
    layer = block.getDataBase().getTech().findLayer("M6")
    box = list(term.getBPins())[0].getBoxes()[0]
    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for pin in list(term.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, *corners)
    pin.setPlacementStatus("FIRM")


def macro_flipped(block):
    inst = way_macros(block)[0]
    box = inst.getBBox()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    inst.setLocation(box.xMin(), box.yMin())
    inst.setPlacementStatus("FIRM")


def chain_broken(block):
    flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    flop.findITerm("SI").disconnect()


def enable_cut(block):
    flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    enable = flop.findITerm("SE")
    enable.disconnect()
    enable.connect(odb.dbNet_create(block, "enable_cut"))


def synchronizer_mux(block):
    flop = next(inst for inst in block.getInsts()
                if inst.getName().startswith("u_rst_sync.stage") and inst.getMaster().getName().startswith("DFFASRHQN"))
    return next(term for term in flop.findITerm("D").getNet().getITerms() if term.isOutputSignal()).getInst()


def muxed_input_cut(block):
    synchronizer_mux(block).findITerm("A2").disconnect()


def mux_select_open(block):
    synchronizer_mux(block).findITerm("A1").disconnect()


def macro_off_grid(block):
    inst = way_macros(block)[2]
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + 7, y)
    inst.setPlacementStatus("FIRM")


def supply_open(block):
    tap = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("TAPCELL"))
    tap.findITerm("VDD").disconnect()


def outline_square(block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + die.dx()))


# CONSTRAINT CASES
def missing_object(text):
    return text + "\nset_false_path -to [get_ports no_such_port]\n"


def unconstrained_output(text):
    lines = [line for line in text.splitlines() if not (line.startswith("set_output_delay") and "$outputs" in line)]
    return "\n".join(lines) + "\n"


FLOORPLAN = ["openroad", "-python", "-no_splash", "-exit", "tests/flow/check_floorplan.py", level]
GLOBAL = ["make", "--no-print-directory", "-f", "flow/stages.mk", f"LEVEL={level}", "check-db"]
# The top is too slow to place in CI, so it has its own case list, run on its
# placed database by the test-flow-top target.
CASES = {
    "bind_pipe": [
        ("pin_on_m6", pin_on_m6, None, FLOORPLAN, r"pin req_valid is on M6, not M5"),
        ("macro_flipped", macro_flipped, None, FLOORPLAN, r"is not MY / R0"),
        ("chain_broken", chain_broken, None, FLOORPLAN, r"chain \d+ (forks or breaks|does not reach)"),
        ("enable_cut", enable_cut, None, FLOORPLAN, r"1 scan flops without scan_en on SE"),
        ("macro_off_grid", macro_off_grid, None, GLOBAL, r"is off the placement grid"),
        ("supply_open", supply_open, None, GLOBAL, r"is not on a POWER net"),
        ("missing_object", None, missing_object, GLOBAL, r"STA-\d+\].*not found"),
        ("unconstrained_output", None, unconstrained_output, GLOBAL, r"\d+ unconstrained endpoints"),
    ],
    "acamar_nat": [
        ("outline_square", outline_square, None, FLOORPLAN, r"long side must run east-west"),
        ("enable_cut", enable_cut, None, FLOORPLAN, r"1 scan flops without scan_en on SE"),
        ("muxed_input_cut", muxed_input_cut, None, FLOORPLAN, r"chain \d+ forks or breaks after \d+ flops \(0 next\)"),
        ("mux_select_open", mux_select_open, None, FLOORPLAN, r"1 muxed flops whose mux does not pass A2 on scan_en"),
    ],
}
cases = CASES[level]

caught = 0
for name, damage_db, damage_sdc, command, expected in cases:
    path = os.path.join(folder, f"{name}.odb")
    if damage_db:
        db, block = load()
        damage_db(block)
        odb.write_db(db, path)
    else:
        shutil.copy(source, path)
    environment = dict(os.environ)
    arguments = list(command)
    if command is FLOORPLAN:
        arguments.append(path)
    else:
        arguments.append(f"CHECK_DB={path}")
        if damage_sdc:
            damaged = os.path.join(folder, f"{name}.sdc")
            with open(sdc) as stream:
                text = stream.read()
            with open(damaged, "w") as stream:
                stream.write(damage_sdc(text))
            arguments.append(f"SDC_FUNC={damaged}")
    result = subprocess.run(arguments, capture_output=True, text=True, env=environment)
    output = result.stdout + result.stderr
    found = re.search(expected, output)
    if result.returncode != 0 and found:
        caught += 1
        print(f"caught   {name}: {found.group(0)}")
    else:
        print(f"MISSED   {name}: exit {result.returncode}, no '{expected}' in the output")
        print("\n".join(output.splitlines()[-10:]))

print(f"flow check test: {caught} of {len(cases)} damaged inputs caught")
sys.exit(0 if caught == len(cases) else 1)
