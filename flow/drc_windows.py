import argparse
import bisect
import json
import math
import multiprocessing
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 1.0
MARGIN_UM = 1.0
SHARE = 0.9


class WindowError(Exception):
    pass


# GRID
# The die is cut into as many equal columns and rows as 10 um windows are
# needed to cover it, so a window is slightly under 10 um on a side.
class Grid:
    def __init__(self, die):
        self.die = die
        self.columns = math.ceil(round(die.width() / WINDOW_UM, 6))
        self.rows = math.ceil(round(die.height() / WINDOW_UM, 6))
        self.width = die.width() / self.columns
        self.height = die.height() / self.rows

    def box(self, column, row):
        left = self.die.left + column * self.width
        bottom = self.die.bottom + row * self.height
        return db.DBox(left, bottom, left + self.width, bottom + self.height)

    def windows(self):
        return [(column, row) for column in range(self.columns) for row in range(self.rows)]


def name(window):
    return f"{window[0]}_{window[1]}"


# WINDOW PLACE
# The clip keeps the die outline shape, so the top cell's bounding box is the
# die and not the window. It also keeps whole every wire that touches the
# window, with a halo of about 0.6 um. The window is therefore the one whose
# box, widened by 1 um, holds most centres of the small shapes (vias, fins,
# cell shapes), and nearly all of them.
def read_clip(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise WindowError(f"{path}: cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise WindowError(f"{path}: {len(tops)} top cells, expected one")
    top = tops[0]

    limit = round(SMALL_UM / layout.dbu)
    xs = []
    ys = []
    for index in layout.layer_indexes():
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            if box.width() <= limit and box.height() <= limit:
                xs.append(box.center().x * layout.dbu)
                ys.append(box.center().y * layout.dbu)
            iterator.next()
    return top.dbbox(), xs, ys


def busiest(values, start, pitch, count):
    values = sorted(values)
    held = [
        bisect.bisect_right(values, start + (index + 1) * pitch + MARGIN_UM)
        - bisect.bisect_left(values, start + index * pitch - MARGIN_UM)
        for index in range(count)
    ]
    return held.index(max(held))


def place(path, grid, xs, ys):
    if not xs:
        raise WindowError(f"{path}: no shapes under {SMALL_UM} um, so the window's place cannot be read")
    column = busiest(xs, grid.die.left, grid.width, grid.columns)
    row = busiest(ys, grid.die.bottom, grid.height, grid.rows)

    box = grid.box(column, row).enlarged(MARGIN_UM, MARGIN_UM)
    inside = sum(1 for x, y in zip(xs, ys) if box.contains(db.DPoint(x, y)))
    share = inside / len(xs)
    if share < SHARE:
        raise WindowError(
            f"{path}: off the grid, only {share:.0%} of {len(xs)} small shapes lie in window "
            f"{name((column, row))} ({format_box(grid.box(column, row))}) widened by {MARGIN_UM} um"
        )
    return column, row


def format_box(box):
    return f"x {box.left:.3f}-{box.right:.3f} y {box.bottom:.3f}-{box.top:.3f}"


# RUN FOLDER
def window_files(folder):
    drc = os.path.join(folder, "drc")
    if not os.path.isdir(drc):
        raise WindowError(f"{folder}: no drc/ folder")
    numbers = sorted(
        int(match.group(1))
        for match in (re.fullmatch(r"window(\d+)\.gds", entry) for entry in os.listdir(drc))
        if match
    )
    if not numbers:
        raise WindowError(f"{drc}: no windowK.gds files")

    files = []
    for number in numbers:
        stem = os.path.join(drc, f"window{number}")
        for suffix in (".lyrdb", ".log"):
            if not os.path.isfile(stem + suffix):
                raise WindowError(f"{stem}.gds: no {os.path.basename(stem + suffix)} beside it")
        with open(stem + ".log") as stream:
            if "DECK FINISHED" not in stream.read():
                raise WindowError(f"{stem}.log: the deck did not finish on this window")
        files.append(stem + ".gds")
    return files


def reported_counts(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            notes = json.load(stream)["checks"]["drc"]["notes"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise WindowError(f"{path}: no drc notes: {error}")
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(1)), int(match.group(2))
    raise WindowError(f"{path}: no drc note gives the number of windows")


def read_run(folder, grid):
    files = window_files(folder)
    judged, total = reported_counts(folder)
    if len(files) != judged:
        raise WindowError(f"{folder}: report.json says {judged} windows, drc/ holds {len(files)}")

    windows = {}
    for path in files:
        die, xs, ys = read_clip(path)
        if grid is None:
            grid = Grid(die)
        elif die != grid.die:
            raise WindowError(f"{path}: die {die} differs from {grid.die} of the other windows")
        window = place(path, grid, xs, ys)
        if window in windows:
            raise WindowError(f"{path}: lies in window {name(window)}, as {windows[window]} does")
        windows[window] = path

    if total != grid.columns * grid.rows:
        raise WindowError(
            f"{folder}: report.json says {total} windows, the die gives "
            f"{grid.columns} x {grid.rows} = {grid.columns * grid.rows}"
        )
    return grid, sorted(windows)


# REPORT
def wrap(windows):
    names = [name(window) for window in windows]
    return ["  " + " ".join(names[start:start + 12]) for start in range(0, len(names), 12)]


def report(runs, grid):
    lines = [
        f"GRID {grid.columns} columns x {grid.rows} rows = {grid.columns * grid.rows} windows "
        f"of {grid.width:.3f} x {grid.height:.3f} um on die {format_box(grid.die)}"
    ]
    union = set()
    for folder, windows in runs:
        lines.append(f"RUN {folder}: {len(windows)} windows")
        lines.extend(wrap(windows))
        union.update(windows)

    total = grid.columns * grid.rows
    lines.append(f"UNION {len(union)} of {total} windows judged")
    lines.extend(wrap(sorted(union)))

    never = [window for window in grid.windows() if window not in union]
    lines.append(f"NEVER JUDGED {len(never)} of {total} windows")
    for window in never:
        lines.append(f"  {name(window)} {format_box(grid.box(*window))}")

    # MAP
    # North up, one character a window: '#' judged by some run, '.' never.
    lines.append("MAP north up, columns 0 to {} from west, '#' judged, '.' never".format(grid.columns - 1))
    for row in reversed(range(grid.rows)):
        cells = "".join("#" if (column, row) in union else "." for column in range(grid.columns))
        lines.append(f"  {row:2d} {cells}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Which 10 um windows of the die the sign-off DRC runs judged.")
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each with drc/windowK.gds")
    parser.add_argument("--out", help="text file for the same report")
    parser.add_argument("--jobs", type=int, default=4, help="run folders read at once")
    arguments = parser.parse_args()

    # Each run is read in a process of its own, and all must share one die.
    try:
        with multiprocessing.Pool(min(arguments.jobs, len(arguments.runs))) as pool:
            results = pool.starmap(read_run, [(folder, None) for folder in arguments.runs])
        grid = results[0][0]
        for folder, (run_grid, _) in zip(arguments.runs, results):
            if run_grid.die != grid.die:
                raise WindowError(f"{folder}: die {run_grid.die} differs from {grid.die} of {arguments.runs[0]}")
    except WindowError as error:
        sys.exit(f"drc_windows: error: {error}")
    runs = [(folder, windows) for folder, (_, windows) in zip(arguments.runs, results)]

    text = "\n".join(report(runs, grid)) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write(text)


if __name__ == "__main__":
    main()
