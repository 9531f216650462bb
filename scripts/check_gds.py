"""Opens a hand-off GDS in KLayout and checks its top cell against the abstract's outline."""

import re
import sys

import klayout.db as db


def main():
    gds, lef, top = sys.argv[1:4]
    with open(lef) as stream:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read(), re.M)
    if not size:
        sys.exit(f"check_gds: no SIZE in {lef}")
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"check_gds: {gds}: top cells {tops}, {layout.cells()} cells")
    failures = []
    if tops != [top]:
        failures.append(f"top cells are {tops}, not [{top}]")
    else:
        box = layout.top_cell().dbbox()
        print(f"check_gds: {top} spans {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
        # Outline against the abstract
        if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
            failures.append(f"{top} is {box.width():.3f} by {box.height():.3f} um, the abstract {width} by {height}")
        # The register files' cells are empty, because the kit has no layout for them.
        empty = [layout.cell(index).name for index in layout.each_cell_top_down()
                 if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fake")]
        if empty:
            failures.append(f"{len(empty)} empty cells, among them {empty[:5]}")
    for failure in failures:
        print(f"check_gds: FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
