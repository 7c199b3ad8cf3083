import sys

import odb

# Damaged copies of a database, one fault each, which the checks must reject.
kind, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

if kind == "wide-channel":
    # The east pipes stand one site further east.
    site = list(block.getRows())[0].getSite().getWidth()
    for name in ("u_pipe2", "u_pipe3"):
        inst = block.findInst(name)
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + site, y)
        inst.setPlacementStatus("FIRM")
elif kind == "slvt":
    # Every cell that has an SLVT twin becomes SLVT.
    swapped = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().getType() != "CORE" or not name.endswith(("_R", "_L")):
            continue
        twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"damage: {swapped} cells swapped to SLVT")
elif kind == "extra-load":
    # A buffer on VDD hangs on one output of pipe 2 beside its clamp.
    net = block.findInst("u_pipe2").findITerm("rsp_valid").getNet()
    net.setDoNotTouch(False)
    buffer = odb.dbInst_create(block, db.findMaster("BUFx2_ASAP7_75t_R"), "damage_buffer")
    buffer.findITerm("A").connect(net)
    print(f"damage: buffer added on {net.getName()}")
elif kind == "inverted-enable":
    # An inverter on VDD stands between one clamp of pipe 2 and its copy of the clamp register.
    gate = block.findInst("u_clamp2.g_bit\\[0\\].u_and")
    pin = gate.findITerm("B")
    net = pin.getNet()
    gate.setDoNotTouch(False)
    net.setDoNotTouch(False)
    inverted = odb.dbNet_create(block, "damage_enable")
    inverter = odb.dbInst_create(block, db.findMaster("INVx1_ASAP7_75t_R"), "damage_inverter")
    inverter.findITerm("A").connect(net)
    inverter.findITerm("Y").connect(inverted)
    pin.disconnect()
    pin.connect(inverted)
    print(f"damage: {gate.getName()}/B inverted from {net.getName()}")
else:
    sys.exit(f"damage: unknown kind {kind}")

odb.write_db(db, target)
