"""Stand-in top layout for the layout read-back's own test."""

import argparse

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--empty-block", action="store_true", help="leave the block's cell empty, as a missed merge does")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.block_gds)
    block = layout.top_cell()
    if args.empty_block:
        block.clear()
        for index in list(layout.each_cell_bottom_up()):
            if index != block.cell_index() and layout.cell(index).parent_cells() == 0:
                layout.delete_cell(index)

    # Place the block in a row, 10 um apart
    top = layout.create_cell(args.top)
    step = block.bbox().width() + int(10 / layout.dbu) if not block.bbox().empty() else int(10 / layout.dbu)
    for column in range(args.count):
        top.insert(kdb.CellInstArray(block.cell_index(), kdb.Trans(column * step, 0)))
    layout.write(args.out)
    print(f"Stand-in {args.top} with {args.count} copies of {'an empty ' if args.empty_block else ''}{block.name} in {args.out}")


if __name__ == "__main__":
    main()
