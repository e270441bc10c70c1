"""Layout read-back in KLayout."""

import argparse
import re
import sys

import klayout.db as kdb


def verdict(name, status, detail):
    print(f"check {name:<18} {'pass' if status else 'FAIL':<4}  {detail}")
    return 0 if status else 1


def first(names):
    names = sorted(names)
    if not names:
        return ""
    return ": " + ", ".join(names[:5]) + (", ..." if len(names) > 5 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME:COUNT",
                        help="a hardened block that the top must place COUNT times")
    parser.add_argument("--allow-empty", default="", metavar="REGEX",
                        help="cells that the platform ships without layout")
    args = parser.parse_args()

    print(f"Reading back {args.gds} in KLayout {kdb.__version__}")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        verdict("read", False, str(error))
        return 1
    failures = 0

    # Find the top cell
    tops = [cell.name for cell in layout.top_cells()]
    failures += verdict("top_cell", tops == [args.top], f"top cells {', '.join(tops) or 'none'}, expected {args.top}")
    top = layout.cell(args.top)
    if top is None:
        print("The top cell is missing, so nothing more is read back")
        return 1

    # Count each block's placements in the top
    for entry in args.block:
        name, count = entry.split(":")
        block = layout.cell(name)
        placed = 0
        if block is not None:
            placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == block.cell_index())
        cells = [layout.cell(index) for index in block.called_cells()] if block is not None else []
        empty = [cell.name for cell in cells if cell.is_empty()]
        failures += verdict(f"block_{name}", block is not None and not block.is_empty() and placed == int(count),
                            f"{placed} placements of {count}, "
                            f"{'missing' if block is None else 'empty' if block.is_empty() else 'with shapes'}, "
                            f"{len(cells)} cells inside, {len(empty)} of them empty{first(empty)}")

    # Look for empty cells, which a missing layout leaves behind
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    cells = [layout.cell(index) for index in top.called_cells()] + [top]
    empty = [cell.name for cell in cells if cell.is_empty()]
    excused = [name for name in empty if allowed is not None and allowed.fullmatch(name)]
    faults = [name for name in empty if name not in excused]
    failures += verdict("empty_cells", not faults,
                        f"{len(cells)} cells, {len(faults)} empty{first(faults)}, and "
                        f"{len(excused)} without layout in the platform{first(excused)}")

    box = top.dbbox()
    print(f"{args.top}: {box.width():.3f} by {box.height():.3f} um")
    if failures:
        print(f"{failures} read-back checks failed")
        return 1
    print(f"{args.gds} reads back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
