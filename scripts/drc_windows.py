"""Windows and markers of sign-off drc runs, each drawn with its own --seed.

The drc check of the sign-off command judges a sample of the die's 10 um windows, each cut into
drc/windowN.gds of the run's folder. This script finds each window's place from the cell shapes
in its cut, counts the windows that the runs cover together, and prints each run's drc verdict,
its judged marker count and its rule items. It writes nothing; a run folder without a readable
report, a drc check or window cuts stops it with exit status 1. With --rows, the covered windows are
also counted by their share of standard-cell rows, from the CSV of scripts/window_rows.tcl.

    $PYTHON_EXE scripts/drc_windows.py [--rows=WINDOW_CSV] build/signoff/drc_seed1 build/signoff/drc_seed2 ...
"""
import glob
import json
import os
import sys

import klayout.db as kdb

WINDOW_UM = 10.0
# Two layers that the cut clips to the window and a little margin, with no long straps on them.
ROW_LAYERS = ((18, 0), (21, 0))


def window_of(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = kdb.Box()
    for layer, datatype in ROW_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = kdb.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box += region.bbox()
    if box.empty():
        raise SystemExit(f"drc_windows: no row shapes in {path}")
    die = top.dbbox()
    columns, rows = grid_of(die)
    centre = box.to_dtype(layout.dbu).center()
    column = min(columns - 1, int((centre.x - die.left) / (die.width() / columns)))
    row = min(rows - 1, int((centre.y - die.bottom) / (die.height() / rows)))
    return (column, row), die


def grid_of(die):
    """The die is cut into as many windows as 10 um windows would need, of equal size."""
    return int(-(-die.width() // WINDOW_UM)), int(-(-die.height() // WINDOW_UM))


def row_shares(path, grid):
    shares = {}
    try:
        with open(path) as handle:
            lines = handle.read().split()
    except OSError as error:
        raise SystemExit(f"drc_windows: {path}: {error}")
    if not lines or lines[0] != "column,row,row_share":
        raise SystemExit(f"drc_windows: {path}: not a window_rows CSV")
    for line in lines[1:]:
        try:
            column, row, share = line.split(",")
            shares[(int(column), int(row))] = float(share)
        except ValueError:
            raise SystemExit(f"drc_windows: {path}: unreadable line {line!r}")
    if len(shares) != grid[0] * grid[1]:
        raise SystemExit(f"drc_windows: {path}: {len(shares)} windows, the die has {grid[0] * grid[1]}")
    return shares


def print_classes(covered, shares):
    classes = (("no row", lambda share: share == 0),
               ("up to half rows", lambda share: 0 < share <= 0.5),
               ("more than half rows", lambda share: share > 0.5))
    for name, test in classes:
        windows = [place for place, share in shares.items() if test(share)]
        print(f"drc_windows: {name}: {len(set(windows) & covered)} of {len(windows)} covered")


def main(arguments):
    rows_csv = None
    folders = []
    for argument in arguments:
        if argument.startswith("--rows="):
            rows_csv = argument[len("--rows="):]
        else:
            folders.append(argument)
    if not folders:
        raise SystemExit(__doc__)
    covered = set()
    grid = None
    failed = 0
    print(f"{'run':40} {'verdict':8} {'markers':>8} {'windows':>8} {'new':>5}  items")
    for folder in folders:
        report_path = os.path.join(folder, "report.json")
        try:
            with open(report_path) as handle:
                report = json.load(handle)
            drc = report["checks"]["drc"]
        except (OSError, KeyError, ValueError) as error:
            raise SystemExit(f"drc_windows: {report_path}: no drc check ({error})")
        cuts = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not cuts:
            raise SystemExit(f"drc_windows: {folder}: no window cuts")
        windows = set()
        for cut in cuts:
            place, die = window_of(cut)
            windows.add(place)
            grid = grid or grid_of(die)
        new = len(windows - covered)
        covered |= windows
        markers = drc.get("figures", {}).get("drc_violations", {}).get("value")
        items = [f"{item['name']} {item['status']}" for item in drc.get("items", [])]
        if drc.get("status") != "pass" or markers != 0:
            failed += 1
        print(f"{os.path.basename(os.path.normpath(folder)):40} {drc.get('status'):8} {markers!s:>8} "
              f"{len(windows):>8} {new:>5}  {'; '.join(items)}")
    total = grid[0] * grid[1]
    print(f"drc_windows: {len(covered)} of {total} windows ({grid[0]} x {grid[1]}) "
          f"covered by {len(folders)} runs; {failed} runs with a drc failure or a judged marker")
    if rows_csv:
        print_classes(covered, row_shares(rows_csv, grid))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
