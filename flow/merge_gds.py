# =============================================================================
# merge_gds.py
# Hardened blocks' streams merged into a level's stream
# =============================================================================

"""Usage: python3 flow/merge_gds.py LEVEL.gds OUT.gds [BLOCK.gds ...]

The level is streamed with each block's cell left empty. Each block's stream
then replaces that cell, and the standard cells that both hold, so that the
block stands as instances of one cell with its own layout. The output holds
no time stamps, so that a stream made again from the same layout has the
same checksum in the hand-off manifest. Without blocks, the level's stream
is only written again.
"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    level_file, out_file, block_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    layout = db.Layout()
    layout.read(level_file)
    top = layout.top_cell()

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for block_file in block_files:
        block = db.Layout()
        block.read(block_file)
        name = block.top_cell().name
        if layout.cell(name) is None:
            raise SystemExit(f"{level_file} has no cell {name}")
        layout.read(block_file, options)
        cell = layout.cell(name)
        if cell.is_empty():
            raise SystemExit(f"cell {name} is still empty after {block_file}")
        print(f"merge: {name} from {block_file}, {len(list(cell.each_parent_inst()))} instances")

    orphans = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if orphans:
        raise SystemExit(f"cells outside {top.name}: {' '.join(orphans)}")
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(out_file, save)


if __name__ == "__main__":
    main()
