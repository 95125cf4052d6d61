# Hand-off GDS loaded in KLayout

# Run as klayout -b -r load_gds.py -rd level=LEVEL -rd dir=FOLDER, and for the top -rd tile_dir=FOLDER.
# The kit's SRAMs are LEF abstracts without layout, so their cells are the only empty ones allowed.

import re
import sys

import pya

EMPTY_ALLOWED = re.compile(r"fakeram")
TILES = 12


def stop(message):
    print(f"handoff gds: FAIL: {message}", flush=True)
    sys.exit(1)


def lef_size(path, macro):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    found = re.search(r"^MACRO\s+" + re.escape(macro) + r"\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    if not found:
        stop(f"{path} gives no SIZE for {macro}")
    return float(found.group(1)), float(found.group(2))


def read_gds(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    print(f"handoff gds: {path}: {layout.cells()} cells, {layout.layers()} layers", flush=True)
    return layout


def single_top(layout, level, path):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        stop(f"{path} has top cells {tops}, expected {level}")
    return layout.cell(level)


def check_outline(cell, size, what):
    box = cell.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - size[0]) > 1e-3 or abs(box.height() - size[1]) > 1e-3:
        stop(f"{what} spans {box}, the abstract gives 0 0 {size[0]} {size[1]}")


# Shapes of a cell by layer, and its children by name with their instance counts
def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


def check_cells(layout, path):
    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() or cell.bbox().empty():
            if not EMPTY_ALLOWED.match(cell.name):
                stop(f"{path}: cell {cell.name} is empty")
            empty.append(cell.name)
    return empty


level = globals().get("level")
folder = globals().get("dir")
if level not in ("np_tile", "dugong_np") or not folder:
    stop("give -rd level=np_tile or dugong_np and -rd dir=FOLDER")

# Read the level's layout against its abstract
path = f"{folder}/{level}.gds"
layout = read_gds(path)
top = single_top(layout, level, path)
size = lef_size(f"{folder}/{level}.lef", level)
check_outline(top, size, f"{level} in {path}")
empty = check_cells(layout, path)
shapes, children = contents(layout, top)
print(f"handoff gds: {level}: {size[0]} x {size[1]} um as in its abstract, {sum(shapes.values())} shapes of its own "
      f"on {len(shapes)} layers, {sum(children.values())} instances of {len(children)} cells", flush=True)

# See that the top holds the tile's own layout twelve times and the SRAMs as the kit gives them
if level == "dugong_np":
    tile_folder = globals().get("tile_dir")
    if not tile_folder:
        stop("the top needs -rd tile_dir=FOLDER")
    if children.get("np_tile") != TILES:
        stop(f"{path} places np_tile {children.get('np_tile', 0)} times, expected {TILES}")
    tile_path = f"{tile_folder}/np_tile.gds"
    tile_layout = read_gds(tile_path)
    tile_cell = layout.cell("np_tile")
    check_outline(tile_cell, lef_size(f"{tile_folder}/np_tile.lef", "np_tile"), f"np_tile in {path}")
    inside = contents(layout, tile_cell)
    alone = contents(tile_layout, single_top(tile_layout, "np_tile", tile_path))
    if not inside[0]:
        stop(f"np_tile in {path} has no shapes of its own")
    if inside != alone:
        stop(f"np_tile in {path} differs from {tile_path}: {sum(inside[0].values())} shapes and "
             f"{sum(inside[1].values())} instances against {sum(alone[0].values())} and {sum(alone[1].values())}")
    print(f"handoff gds: np_tile in {path}: {sum(inside[0].values())} shapes and {sum(inside[1].values())} "
          f"instances, as in {tile_path}", flush=True)
    for name in ("fakeram_256x64", "fakeram7_256x32"):
        if children.get(name) != 4:
            stop(f"{path} places {name} {children.get(name, 0)} times, expected 4")
    print(f"handoff gds: SRAMs: 4 fakeram_256x64 and 4 fakeram7_256x32 placed as empty cells {sorted(empty)}, "
          f"since the kit gives only their abstracts", flush=True)
elif empty:
    stop(f"{path}: empty cells {empty}")

print(f"handoff gds: PASS {level}", flush=True)
