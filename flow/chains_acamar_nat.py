import os

import layout
import scan
import scan_mux
from layout import env

path = os.path.join(env["LEVEL_DIR"], "global.odb")
design = layout.load_database(path)
block = design.getBlock()
units = block.getDbUnitsPerMicron()

targets = scan_mux.splice(block, scan.parse_chains(env["SCAN_CHAINS"]), by_location=True)
if not targets:
    raise SystemExit("no muxed flops to put back on the chains")
for flop, target in targets.items():
    gap = scan_mux.distance(block.findInst(flop), block.findInst(target)) / units
    print(f"scan: {flop} before {target}, {gap:.1f} um apart")
design.writeDb(path)
