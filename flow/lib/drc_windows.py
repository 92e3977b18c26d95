"""Which windows of a level's grid the sign-off DRC sampled, from the window layouts that it
left in its drc folder. A window is placed by the median centre of its clipped layers; layers
that run across the whole window row or column are left out.

usage: drc_windows.py WIDTH HEIGHT COLUMNS ROWS DRC_FOLDER [DRC_FOLDER]
"""
import glob
import sys

import klayout.db as db


def sampled(folder, width, height, columns, rows):
    windows = set()
    for path in glob.glob(folder + "/window*.gds"):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
        small = [box for box in boxes if not box.empty() and box.width() < 20 and box.height() < 20]
        if not small:
            sys.exit(f"{path}: no clipped layer to place the window by")
        xs = sorted((box.left + box.right) / 2 for box in small)
        ys = sorted((box.bottom + box.top) / 2 for box in small)
        windows.add((int(xs[len(xs) // 2] / (width / columns)), int(ys[len(ys) // 2] / (height / rows))))
    return windows


def main():
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    draws = []
    for folder in sys.argv[5:]:
        found = len(glob.glob(folder + "/window*.gds"))
        windows = sampled(folder, width, height, columns, rows)
        print(f"{folder}: {found} window layouts at {len(windows)} places of {columns * rows}")
        print("  " + " ".join(f"{column},{row}" for column, row in sorted(windows)))
        draws.append(windows)
    if len(draws) == 2:
        print(f"both draws: {len(draws[0] & draws[1])} places shared, {len(draws[0] | draws[1])} covered")


if __name__ == "__main__":
    main()
