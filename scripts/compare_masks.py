#!/usr/bin/env python3
"""Per-layer comparison of two GDS files of one level, for a metal-only ECO.

The placed cells and blocks of the top cell must be the same in both; the
wiring (the top cell's own shapes and its via cells) is compared layer by
layer, and each layer whose shapes differ is a mask to make again.
Runs where the klayout module is found (PYTHON_EXE).
"""

import argparse
import collections
import re
import sys
import tempfile
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    db = None


def layer_names(lyp):
    """{(layer, datatype): name} from a KLayout layer properties file."""
    names = {}
    if not lyp:
        return names
    text = Path(lyp).read_text()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", block)
        name = re.search(r"<name>([^<]*)</name>", block)
        if source and name:
            names[(int(source[1]), int(source[2]))] = " ".join(name[1].split()[3:]) or name[1].strip()
    return names


def placed(top, via_prefix):
    """Multiset of (cell, transformation) of the top's instances that are not via cells."""
    cells = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(via_prefix):
            continue
        cells[(name, str(instance.dcplx_trans))] += instance.size()
    return cells


def wiring(layout, top, index, via_prefix):
    """The top's own shapes on a layer and those of its via cells, as one region."""
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells([top.cell_index()])
    shapes.select_cells(via_prefix + "*")
    return db.Region(shapes)


def cell_shapes(layout, top, index, via_prefix, region):
    """The placed cells' own shapes on a layer near a region: what a mask holds besides the wiring."""
    cells = [cell.cell_index() for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix)]
    shapes = db.Region()
    for polygon in region.each():
        found = top.begin_shapes_rec_touching(index, polygon.bbox())
        found.unselect_all_cells()
        found.select_cells(cells)
        shapes.insert(found)
    return shapes


def compare(base_path, new_path, lyp=None, via_prefix="VIA_"):
    """Rows (layer, name, base shapes, new shapes, wiring xor um2, mask xor um2) and the failures.

    The placed cells are the same in both, so the masks differ by the
    wiring's difference less what the cells draw there themselves."""
    failures = []
    for path in (base_path, new_path):
        if not Path(path).is_file():
            failures.append(f"{path}: missing")
    if failures:
        return [], failures
    base = db.Layout()
    base.read(str(base_path))
    new = db.Layout()
    new.read(str(new_path))
    if base.top_cell() is None or new.top_cell() is None:
        return [], ["a layout without a single top cell"]
    base_top, new_top = base.top_cell(), new.top_cell()
    if base_top.name != new_top.name:
        failures.append(f"top cells differ: {base_top.name} and {new_top.name}")
    if abs(base.dbu - new.dbu) > 1e-12:
        failures.append(f"database units differ: {base.dbu} and {new.dbu}")
    base_cells, new_cells = placed(base_top, via_prefix), placed(new_top, via_prefix)
    if base_cells != new_cells:
        moved = sum(((base_cells - new_cells) + (new_cells - base_cells)).values())
        failures.append(f"{moved} placed cells differ (added, removed or moved): the base layers changed")
    names = layer_names(lyp)
    layers = {}
    for layout, column in ((base, 0), (new, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[column] = index
    rows = []
    for key, (base_index, new_index) in sorted(layers.items()):
        base_region = wiring(base, base_top, base_index, via_prefix) if base_index is not None else db.Region()
        new_region = wiring(new, new_top, new_index, via_prefix) if new_index is not None else db.Region()
        difference = base_region ^ new_region
        mask = difference
        if not difference.is_empty() and base_index is not None:
            mask = difference - cell_shapes(base, base_top, base_index, via_prefix, difference)
        rows.append((f"{key[0]}/{key[1]}", names.get(key, ""), base_region.count(), new_region.count(),
                     difference.area() * base.dbu * base.dbu, mask.area() * base.dbu * base.dbu))
    return rows, failures


def report(rows, failures, out):
    lines = [f"{'layer':<8} {'name':<16} {'base_shapes':>12} {'new_shapes':>12} {'wiring_xor_um2':>15} "
             f"{'mask_xor_um2':>13} mask_changed"]
    for layer, name, base_count, new_count, wiring_area, mask_area in rows:
        lines.append(f"{layer:<8} {name:<16} {base_count:>12} {new_count:>12} {wiring_area:>15.3f} "
                     f"{mask_area:>13.3f} {'yes' if mask_area > 0 else 'no'}")
    changed = [f"{row[1] or row[0]}" for row in rows if row[5] > 0]
    lines.append(f"changed layers: {len(changed)} ({', '.join(changed)})")
    lines += [f"compare-masks: {failure}" for failure in failures]
    lines.append("compare-masks " + ("failed" if failures else "passed"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        Path(out).write_text(text)


def small_layout(path, wire_end, moved=False, patch=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    cell = layout.create_cell("INVx1_CELL")
    cell.shapes(layout.layer(11, 0)).insert(db.Box(0, 0, 100, 200))
    via = layout.create_cell("VIA_VIA1")
    via.shapes(layout.layer(21, 0)).insert(db.Box(0, 0, 18, 18))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(54 if moved else 0, 0))))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(500, 500))))
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, 500, wire_end, 518))
    top.shapes(layout.layer(30, 0)).insert(db.Box(500, 0, 518, 900))
    cell.shapes(layout.layer(19, 0)).insert(db.Box(20, 20, 80, 40))
    if patch:
        top.shapes(layout.layer(19, 0)).insert(db.Box(30, 25, 70, 35))
    layout.write(str(path))


def self_test():
    cases = []
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        small_layout(folder / "base.gds", 1000)
        small_layout(folder / "same.gds", 1000)
        small_layout(folder / "wire.gds", 1200)
        small_layout(folder / "moved.gds", 1000, moved=True)
        small_layout(folder / "patch.gds", 1000, patch=True)
        rows, failures = compare(folder / "base.gds", folder / "same.gds")
        cases.append(("the same layout", not failures and not any(row[4] or row[5] for row in rows)))
        rows, failures = compare(folder / "base.gds", folder / "wire.gds")
        changed = [row[0] for row in rows if row[5] > 0]
        cases.append(("a longer M2 wire: only 20/0 changes", not failures and changed == ["20/0"]))
        rows, failures = compare(folder / "base.gds", folder / "patch.gds")
        wiring = [row[0] for row in rows if row[4] > 0]
        changed = [row[0] for row in rows if row[5] > 0]
        cases.append(("M1 wiring inside a cell's own M1: wiring differs, no mask changes",
                      not failures and wiring == ["19/0"] and not changed))
        rows, failures = compare(folder / "base.gds", folder / "moved.gds")
        cases.append(("a moved cell fails", bool(failures)))
        rows, failures = compare(folder / "base.gds", folder / "absent.gds")
        cases.append(("a missing file fails", bool(failures)))
    wrong = [label for label, right in cases if not right]
    for label, right in cases:
        print(f"self-test: {label}: {'as expected' if right else 'WRONG'}")
    print("self-test " + ("failed" if wrong else "passed"))
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", nargs="?")
    parser.add_argument("new", nargs="?")
    parser.add_argument("--lyp", help="layer properties file that names the layers")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if db is None:
        print("compare-masks: no klayout module in this Python; run it with PYTHON_EXE")
        return 1
    if args.self_test:
        return self_test()
    if not (args.base and args.new):
        parser.error("two GDS files are needed")
    rows, failures = compare(args.base, args.new, args.lyp)
    report(rows, failures, args.out)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
