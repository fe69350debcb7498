import argparse
import json
import math
import os
import re
import sys

import klayout.db as db
import numpy

OUTLINE = db.LayerInfo(235, 0)
LAYERS = [db.LayerInfo(88, 0), db.LayerInfo(100, 0)]
BOUNDARY = 1
TAP = "TAPCELL"
NOMINAL = 10.0
HALO = 0.6


# WINDOW GRID
# The deck's windows divide the die evenly into cells of at most 10 um, and each clip
# holds the shapes that touch its window grown by 0.6 um
class Grid:
    def __init__(self, outline):
        self.outline = outline
        self.columns = math.ceil(outline.width() / NOMINAL - 1e-9)
        self.rows = math.ceil(outline.height() / NOMINAL - 1e-9)
        self.pitch_x = outline.width() / self.columns
        self.pitch_y = outline.height() / self.rows

    def box(self, column, row, halo):
        left = self.outline.left + column * self.pitch_x
        bottom = self.outline.bottom + row * self.pitch_y
        return db.DBox(left - halo, bottom - halo, left + self.pitch_x + halo, bottom + self.pitch_y + halo)

    def around(self, point):
        column = int((point.x - self.outline.left) // self.pitch_x)
        row = int((point.y - self.outline.bottom) // self.pitch_y)
        for c in range(column - 1, column + 2):
            for r in range(row - 1, row + 2):
                if 0 <= c < self.columns and 0 <= r < self.rows:
                    yield c, r


def shape_table(layout, cell, flat):
    rows = []
    for number, info in enumerate(LAYERS):
        index = layout.find_layer(info)
        if index is None:
            continue
        if flat:
            walk = db.RecursiveShapeIterator(layout, cell, index)
            while not walk.at_end():
                box = walk.shape().bbox().transformed(walk.trans())
                rows.append((number, box.left, box.bottom, box.right, box.top))
                walk.next()
        else:
            for shape in cell.shapes(index).each():
                box = shape.bbox()
                rows.append((number, box.left, box.bottom, box.right, box.top))
    return numpy.array(rows, dtype=numpy.int64).reshape(-1, 5)


# FULL LAYOUT
class Reference:
    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(path)
        cell = self.layout.top_cell()
        self.dbu = self.layout.dbu
        self.grid = Grid(cell.dbbox_per_layer(self.layout.find_layer(OUTLINE)))
        self.shapes = shape_table(self.layout, cell, flat=True)
        self.cache = {}
        self.taps = {}
        boundary = self.layout.find_layer(LAYERS[BOUNDARY])
        for instance in cell.each_inst():
            if instance.cell.name.startswith(TAP):
                box = instance.cell.bbox_per_layer(boundary).transformed(instance.trans)
                origin = instance.dcplx_trans.disp
                self.taps[(box.left, box.bottom, box.right, box.top)] = (origin.x, origin.y)

    def content(self, column, row):
        key = (column, row)
        if key not in self.cache:
            box = self.grid.box(column, row, HALO)
            left, bottom = round(box.left / self.dbu), round(box.bottom / self.dbu)
            right, top = round(box.right / self.dbu), round(box.top / self.dbu)
            s = self.shapes
            touching = (s[:, 3] >= left) & (s[:, 1] <= right) & (s[:, 4] >= bottom) & (s[:, 2] <= top)
            self.cache[key] = set(map(tuple, s[touching].tolist()))
        return self.cache[key]

    def nearest_tap(self, column, row):
        x = self.grid.outline.left + (column + 0.5) * self.grid.pitch_x
        y = self.grid.outline.bottom + (row + 0.5) * self.grid.pitch_y
        return min(self.taps, key=lambda box: (self.taps[box][0] - x) ** 2 + (self.taps[box][1] - y) ** 2)


# CLIP TO WINDOW
# A clip is the window whose clip of the full layout has the same shapes. A clip of a
# window without layout holds only the tap cell nearest the window's centre, which
# several notch windows share, so such a clip names a group of windows.
def locate(path, reference):
    layout = db.Layout()
    layout.read(path)
    if layout.dbu != reference.dbu:
        raise SystemExit("%s: database unit differs from the full layout" % path)
    shapes = shape_table(layout, layout.top_cell(), flat=False)
    if len(shapes) == 0:
        return None, 0.0
    drawn = set(map(tuple, shapes.tolist()))
    candidates = set()
    for item in shapes[:: max(1, len(shapes) // 50)]:
        centre = db.DPoint((item[1] + item[3]) / 2 * reference.dbu, (item[2] + item[4]) / 2 * reference.dbu)
        candidates.update(reference.grid.around(centre))
    scored = []
    for column, row in candidates:
        expected = reference.content(column, row)
        union = len(drawn | expected)
        scored.append((len(drawn & expected) / union if union else 0.0, column, row))
    scored.sort(reverse=True)
    score, column, row = scored[0]
    if score >= 0.9 and (len(scored) == 1 or scored[1][0] < score):
        return [(column, row)], score
    boundaries = [tuple(item[1:]) for item in shapes.tolist() if item[0] == BOUNDARY]
    if len(boundaries) == 1 and boundaries[0] in reference.taps:
        grid = reference.grid
        group = [(c, r) for c in range(grid.columns) for r in range(grid.rows)
                 if not reference.content(c, r) and reference.nearest_tap(c, r) == boundaries[0]]
        if group:
            return group, score
    return None, score


def window_files(folder):
    names = [name for name in os.listdir(folder) if re.fullmatch(r"window\d+\.gds", name)]
    return sorted(names, key=lambda name: int(re.findall(r"\d+", name)[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("runs", nargs="+", help="SEED=FOLDER of a signoff run of drc alone")
    options = parser.parse_args()

    reference = Reference(options.gds)
    grid = reference.grid
    errors = []
    drawn = {}
    lines = ["seed\twindow file\twindow\tmatch"]
    results = []
    for run in options.runs:
        seed, folder = run.split("=", 1)
        report_path = os.path.join(folder, "report.json")
        if not os.path.exists(report_path):
            errors.append("seed %s: no report.json in %s" % (seed, folder))
            continue
        with open(report_path) as stream:
            report = json.load(stream)
        check = report.get("checks", {}).get("drc")
        if check is None:
            errors.append("seed %s: the run has no drc check" % seed)
            continue
        violations = check.get("figures", {}).get("drc_violations", {}).get("value")
        results.append((seed, check.get("status"), violations))
        if check.get("status") != "pass":
            errors.append("seed %s: drc %s" % (seed, check.get("status")))
        files = window_files(os.path.join(folder, "drc"))
        if not files:
            errors.append("seed %s: no window clips in %s/drc" % (seed, folder))
        for name in files:
            places, score = locate(os.path.join(folder, "drc", name), reference)
            if places is None:
                errors.append("seed %s: %s matches no window (best %.4f)" % (seed, name, score))
                lines.append("%s\t%s\tnone\t%.4f" % (seed, name, score))
                continue
            text = "|".join("%d,%d" % place for place in places)
            lines.append("%s\t%s\t%s\t%.4f" % (seed, name, text, score))
            if len(places) == 1:
                drawn.setdefault(places[0], []).append(seed)

    with open(options.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # COVER
    # Every window whose clip of the full layout holds a shape must be drawn by some run.
    # The clip of a window in the notch holds only its borrowed tap, so it can be named
    # only as one of a group, and is listed
    empty = []
    missed = []
    for row in range(grid.rows):
        for column in range(grid.columns):
            if not reference.content(column, row):
                empty.append((column, row))
            elif (column, row) not in drawn:
                missed.append((column, row))
    with_layout = grid.columns * grid.rows - len(empty)
    for seed, status, violations in results:
        print("seed %s: drc %s, %s violations" % (seed, status, violations))
    print("grid %d x %d windows of %.4f x %.4f um" % (grid.columns, grid.rows, grid.pitch_x, grid.pitch_y))
    print("windows whose clip holds no layout: %d (%s)" % (len(empty), " ".join("%d,%d" % w for w in empty)))
    for window in missed:
        errors.append("window %d,%d has layout and was drawn by no run" % window)
    for error in errors:
        print("error: " + error)
    if errors:
        print("CHECK drc_windows: FAIL %d of %d windows with layout drawn, %d errors" % (
            with_layout - len(missed), with_layout, len(errors)))
        sys.exit(1)
    print("CHECK drc_windows: PASS %d of %d windows with layout drawn by %d runs" % (
        with_layout, with_layout, len(results)))


if __name__ == "__main__":
    main()
