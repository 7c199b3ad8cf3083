"""Turns signoff's voltage file of one supply net into tiles for tile_map.py.

    python3 runs/ir_tiles.py NET.voltage.csv NOMINAL_V power|ground TILE_UM tiles.csv

The voltage file is the one that signoff's IR check writes (build/signoff/LEVEL/ir/NET.voltage.csv),
a line for each cell's supply pin with its location and voltage. Each tile gets the worst drop of
the pins in it, in percent of NOMINAL_V: NOMINAL_V less the voltage on a power net, the voltage
itself on a ground net. A tile without a pin reads 0. A line that does not parse, a file without
pins or a voltage outside 0 to NOMINAL_V stops the script. It prints the worst drop and where it is.
"""
import csv
import sys


def fail(message):
    print(f"ir_tiles: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 6:
        fail("usage: ir_tiles.py NET.voltage.csv NOMINAL_V power|ground TILE_UM tiles.csv")
    source, nominal, kind, tile, out = sys.argv[1], float(sys.argv[2]), sys.argv[3], float(sys.argv[4]), sys.argv[5]
    if kind not in ("power", "ground"):
        fail(f"kind must be power or ground, not {kind}")
    tiles = {}
    worst = None
    with open(source) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if header != expected:
            fail(f"{source}: expected the columns {', '.join(expected)}, found {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{source}:{number}: not six fields: {row}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{source}:{number}: location or voltage is not a number: {row}")
            if not 0.0 <= volts <= nominal:
                fail(f"{source}:{number}: {volts} V lies outside 0 to {nominal} V")
            drop = 100.0 * ((nominal - volts) if kind == "power" else volts) / nominal
            key = (int(x // tile) * tile, int(y // tile) * tile)
            tiles[key] = max(tiles.get(key, 0.0), drop)
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], x, y)
    if worst is None:
        fail(f"{source}: no pin read")
    columns = int(max(x for x, _ in tiles) // tile) + 1
    lines = int(max(y for _, y in tiles) // tile) + 1
    with open(out, "w") as stream:
        stream.write("x_um,y_um,drop_pct\n")
        for line in range(lines):
            for column in range(columns):
                stream.write(f"{column * tile:.1f},{line * tile:.1f},{tiles.get((column * tile, line * tile), 0.0):.4f}\n")
    print(f"ir_tiles: {source}: worst drop {worst[0]:.3f}% ({worst[0] * nominal * 10:.2f} mV) at {worst[1]} "
          f"({worst[2]:.1f}, {worst[3]:.1f} um), {len(tiles)} tiles of {tile:g} um")


if __name__ == "__main__":
    main()
