#!/usr/bin/env python3
"""Count the DRC windows that sign-off runs have checked, over all seeds.

The sign-off DRC runs the deck on a sample of the die's 10 um windows and
leaves each clip as drc/windowN.gds in its run folder. This script finds the
window square of each clip from the small shapes in it (a clip holds every
shape that touches its window, so long rails run past it but cell shapes
and vias do not), and prints, for each run, how many windows it checked, and
then how many distinct windows all the given runs checked together.

    drc_windows.py --gds LAYOUT.gds --top NAME RUN_FOLDER...

It fails if a folder has no clips, if a clip has no small shapes, if its
centre lies off the die, or if two clips of one run fall in one square.
"""
import argparse
import math
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 2.0


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


def outline(path, top):
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        fail(f"{path} has no cell {top}")
    return cell.dbbox()


def centre(path):
    """Centre of the bounding box of the clip's small shapes, in um."""
    layout = db.Layout()
    layout.read(str(path))
    box = db.DBox()
    for cell in layout.top_cells():
        for index in layout.layer_indexes():
            shapes = cell.begin_shapes_rec(index)
            while not shapes.at_end():
                bbox = shapes.shape().dbbox().transformed(shapes.dtrans())
                if bbox.width() <= SMALL_UM and bbox.height() <= SMALL_UM:
                    box += bbox
                shapes.next()
    if box.empty():
        fail(f"{path} has no shape under {SMALL_UM} um")
    return box.center()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the layout that the runs checked")
    parser.add_argument("--top", required=True)
    parser.add_argument("runs", nargs="+", help="sign-off run folders (each with drc/window*.gds)")
    args = parser.parse_args()

    die = outline(args.gds, args.top)
    columns, lines = (math.ceil(size / WINDOW_UM) for size in (die.width(), die.height()))
    step_x, step_y = die.width() / columns, die.height() / lines
    total = columns * lines
    checked = set()
    for run in args.runs:
        clips = sorted(Path(run, "drc").glob("window*.gds"))
        if not clips:
            fail(f"{run}/drc has no window clip")
        squares = set()
        for clip in clips:
            point = centre(clip)
            i, j = math.floor((point.x - die.left) / step_x), math.floor((point.y - die.bottom) / step_y)
            if not (0 <= i < columns and 0 <= j < lines):
                fail(f"{clip}: centre ({point.x:.2f}, {point.y:.2f}) lies off the die {die}")
            if (i, j) in squares:
                fail(f"{clip}: a second clip in window ({i}, {j})")
            squares.add((i, j))
        new = len(squares - checked)
        checked |= squares
        print(f"{run}: {len(squares)} windows, {new} not checked by an earlier run")
    print(f"in all: {len(checked)} of the die's {total} windows ({100 * len(checked) / total:.1f}%)")


if __name__ == "__main__":
    main()
