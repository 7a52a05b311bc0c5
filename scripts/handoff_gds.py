import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--design", default="voq_top")
    parser.add_argument("--empty", default="fakeram.*|fakeregfile.*",
                        help="cells that may have no layout: the kit's memories are abstracts only")
    arguments = parser.parse_args()

    failures = []
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"FAIL: hand-off views: {arguments.gds} does not read: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.design]:
        failures.append(f"the GDS has the top cells {', '.join(tops)}, not {arguments.design} alone")

    # outline against the abstract
    size = None
    try:
        with open(arguments.lef) as lef:
            match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.MULTILINE)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
    except OSError:
        pass
    cell = layout.cell(arguments.design)
    if size is None:
        failures.append(f"no SIZE in {arguments.lef} to hold the GDS against")
    elif cell is not None:
        box = cell.dbbox()
        if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.right - size[0]) > 1e-6 \
                or abs(box.top - size[1]) > 1e-6:
            failures.append(f"{arguments.design} spans {box}, the abstract 0 0 {size[0]} {size[1]}")

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and not re.fullmatch(arguments.empty, cell.name))
    if empty:
        failures.append(f"{len(empty)} cells have no layout, such as {empty[0]}")

    for failure in failures:
        print(f"FAIL: hand-off views: {failure}")
    if failures:
        return 1
    memories = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    print(f"note: hand-off views: the GDS holds the memories {', '.join(memories)} as empty cells")
    print(f"PASS: hand-off views: {arguments.design} GDS matches its abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
