import re

import odb

import scan

FLAVOUR = re.compile(r"_ASAP7_75t_(\w+)$")


def is_flop(inst):
    pins = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
    return {"CLK", "D", "QN"} <= pins


def plain_flops(block):
    return [inst for inst in block.getInsts() if is_flop(inst) and not scan.is_scan_flop(inst)]


def mux_of(flop):
    net = flop.findITerm("D").getNet()
    drivers = [term for term in net.getITerms() if term.isOutputSignal()] if net else []
    if len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("AO22"):
        return drivers[0].getInst()
    return None


def muxed_flops(block):
    return [inst for inst in plain_flops(block) if mux_of(inst) is not None]


def scan_input(inst):
    if scan.is_scan_flop(inst):
        return inst.findITerm("SI")
    return mux_of(inst).findITerm("A2")


# MUXES
# No scan flop of the kit has an asynchronous reset, so a flop that scan.swap
# left plain keeps its master and gets an AO22 ahead of D, with scan_en and the
# scan input on one side and the inverted scan_en and the functional D on the
# other.
def insert(block, enable_port):
    flops = plain_flops(block)
    if not flops:
        return []
    db = block.getDataBase()
    enable = scan.port_net(block, enable_port)
    inverted = odb.dbNet_create(block, f"{enable_port}_n")
    inverter = odb.dbInst_create(block, db.findMaster("INVx1_ASAP7_75t_R"), f"{enable_port}_inverter")
    inverter.findITerm("A").connect(enable)
    inverter.findITerm("Y").connect(inverted)

    for flop in flops:
        data = flop.findITerm("D")
        functional = data.getNet()
        if functional is None:
            raise RuntimeError(f"{flop.getName()} has no D net")
        flavour = FLAVOUR.search(flop.getMaster().getName()).group(1)
        master = db.findMaster(f"AO22x1_ASAP7_75t_{flavour}")
        register = flop.getName().split("$")[0]
        if block.findInst(register + "_scan_mux") or block.findNet(register + "_scan_d"):
            raise RuntimeError(f"{register}_scan_mux or its net exists already")
        mux = odb.dbInst_create(block, master, register + "_scan_mux")
        selected = odb.dbNet_create(block, register + "_scan_d")
        data.disconnect()
        mux.findITerm("A1").connect(enable)
        mux.findITerm("B1").connect(inverted)
        mux.findITerm("B2").connect(functional)
        mux.findITerm("Y").connect(selected)
        data.connect(selected)
    return flops


# SPLICE
# scan.stitch links only SDFH and SDFL flops, so every stitch leaves a muxed
# flop hanging off its old neighbour. Each is taken out of the chain first and
# then put back ahead of one flop of its own clock: the head of that clock's
# first chain, or once placed, the nearest flop. Placing it ahead of a flop
# keeps a synchronizer's first stage from driving a scan output.
def chain_inputs(net, muxes):
    inputs = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        pin = term.getMTerm().getName()
        if (pin == "SI" and scan.is_scan_flop(inst)) or (pin == "A2" and inst.getName() in muxes):
            inputs.append(term)
    return inputs


def take_out(flop, muxes):
    pin = scan_input(flop)
    source = pin.getNet()
    output = flop.findITerm("QN").getNet()
    if output is None:
        return
    if any(term.getName().startswith("scan_out[") for term in output.getBTerms()):
        raise RuntimeError(f"{flop.getName()} drives a scan output")
    followers = chain_inputs(output, muxes)
    if followers and source is None:
        raise RuntimeError(f"{flop.getName()} feeds a chain but has no scan input")
    for term in followers:
        term.disconnect()
        term.connect(source)
    if source is not None:
        pin.disconnect()


def put_before(block, target, flop):
    pin = scan_input(target)
    source = pin.getNet()
    if source is None:
        raise RuntimeError(f"{target.getName()} is on no chain")
    output = flop.findITerm("QN").getNet()
    if output is None:
        output = odb.dbNet_create(block, flop.getName().split("$")[0] + "_qn")
        flop.findITerm("QN").connect(output)
    scan_input(flop).connect(source)
    pin.disconnect()
    pin.connect(output)


def head_of(block, number, muxes):
    heads = [term.getInst() for term in chain_inputs(scan.port_net(block, f"scan_in[{number}]"), muxes)]
    if len(heads) != 1:
        raise RuntimeError(f"scan_in[{number}] feeds {len(heads)} chain inputs")
    return heads[0]


def distance(first, second):
    (x0, y0), (x1, y1) = scan.centre(first), scan.centre(second)
    return abs(x1 - x0) + abs(y1 - y0)


def splice(block, chains, by_location):
    flops = sorted(muxed_flops(block), key=lambda inst: inst.getName())
    muxes = {mux_of(flop).getName() for flop in flops}
    for flop in flops:
        take_out(flop, muxes)

    groups = scan.flops_by_clock(block)
    heads = {} if by_location else {root: head_of(block, numbers[0], muxes) for root, numbers in chains.items()}
    targets = {}
    for flop in flops:
        root = scan.clock_root(flop.findITerm("CLK").getNet())
        if root not in chains or not groups.get(root):
            raise RuntimeError(f"{flop.getName()} is on clock {root}, which has no chain")
        if by_location:
            target = min(groups[root], key=lambda inst: (distance(inst, flop), inst.getName()))
        else:
            target = heads[root]
        put_before(block, target, flop)
        targets[flop.getName()] = target.getName()
    return targets
