# Writes an empty cell for every cell that a GDS places but does not define.
# Run as: klayout -zz -rd gds=FILE -rd allowed=PATTERN -r scripts/gds_empty_cells.py
# The memories and the PLL have no layout in the kit, so the stream writer leaves them as
# references to cells that the file may or may not define, depending on whether their LEF was
# found. Each such cell is defined here as an empty cell of its own name, so that the file is
# complete and the same wherever the build folder is. A cell that is placed without a layout
# and does not match the allowed pattern is an error, since it would hide a missing layout.
import re
import sys

import klayout.db as db

path = gds  # noqa: F821 - set by klayout -rd
pattern = re.compile(allowed)  # noqa: F821 - set by klayout -rd

layout = db.Layout()
layout.read(path)
defined, refused = [], []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if pattern.fullmatch(cell.name):
            cell.ghost_cell = False
            defined.append(cell.name)
        else:
            refused.append(cell.name)
if refused:
    print(f"gds_empty_cells: {path}: placed without a layout and not allowed: {', '.join(sorted(refused))}")
    sys.exit(1)
layout.write(path)
check = db.Layout()
check.read(path)
ghosts = [cell.name for cell in check.each_cell() if cell.is_ghost_cell()]
if ghosts:
    print(f"gds_empty_cells: {path}: still undefined after writing: {', '.join(sorted(ghosts))}")
    sys.exit(1)
print(f"gds_empty_cells: {path}: defined as empty cells: {', '.join(sorted(defined)) or 'none'}")
