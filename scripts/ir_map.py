#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_map.py  picture of the static drop from sign-off's IR run
# ------------------------------------------------------------------

"""Usage: scripts/ir_map.py IR_FOLDER OUT.ppm

Reads VDD.voltage.csv and VSS.voltage.csv from a sign-off run's ir folder,
takes the worst drop in each 2 um square, and writes the two rails side by
side as a PPM image (VDD left, VSS right), blue at no drop and red at the
largest drop of either rail. ImageMagick turns it into a PNG.
"""

import csv
import sys

import numpy as np

BIN_UM = 2.0


def read_rail(path):
    xs, ys, volts = [], [], []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not volts:
        sys.exit(f"ir_map: no points in {path}")
    return np.array(xs), np.array(ys), np.array(volts)


def drop_grid(xs, ys, drops, width, height):
    grid = np.zeros((height, width))
    cols = np.minimum((xs / BIN_UM).astype(int), width - 1)
    rows = np.minimum((ys / BIN_UM).astype(int), height - 1)
    np.maximum.at(grid, (rows, cols), drops)
    return grid[::-1]


def colour(values, top):
    level = np.clip(values / top, 0.0, 1.0)
    red = (255 * level).astype(np.uint8)
    green = (255 * (1.0 - np.abs(2.0 * level - 1.0))).astype(np.uint8)
    blue = (255 * (1.0 - level)).astype(np.uint8)
    return np.stack([red, green, blue], axis=-1)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, out = sys.argv[1], sys.argv[2]
    vdd = read_rail(f"{folder}/VDD.voltage.csv")
    vss = read_rail(f"{folder}/VSS.voltage.csv")
    width = int(max(vdd[0].max(), vss[0].max()) / BIN_UM) + 1
    height = int(max(vdd[1].max(), vss[1].max()) / BIN_UM) + 1
    vdd_grid = drop_grid(vdd[0], vdd[1], vdd[2].max() - vdd[2], width, height)
    vss_grid = drop_grid(vss[0], vss[1], vss[2] - vss[2].min(), width, height)
    top = max(vdd_grid.max(), vss_grid.max())
    gap = np.full((height, 4, 3), 255, dtype=np.uint8)
    image = np.concatenate([colour(vdd_grid, top), gap, colour(vss_grid, top)], axis=1)
    with open(out, "wb") as stream:
        stream.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
        stream.write(image.tobytes())
    print(f"ir_map: worst drop VDD {1000 * vdd_grid.max():.1f} mV, VSS {1000 * vss_grid.max():.1f} mV")


if __name__ == "__main__":
    main()
