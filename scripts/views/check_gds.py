"""GDS read-back: the level's own top cell, and in the top every slice as the slice's GDS draws it."""
import sys

import klayout.db as db


def fail(message):
    print(f"VIEWS FAIL {message}")
    return 1


def layers(layout, cell):
    """Merged shapes of the cell itself on each layer."""
    found = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = region.merged()
    return found


def same_cell(left_layout, left, right_layout, right):
    left_layers = layers(left_layout, left)
    right_layers = layers(right_layout, right)
    if left_layers.keys() != right_layers.keys():
        return False
    return all((left_layers[key] ^ right_layers[key]).is_empty() for key in left_layers)


def placements(layout, cell):
    return sorted((layout.cell(child.cell_index).name, str(child.trans)) for child in cell.each_inst())


def main():
    level, path = sys.argv[1], sys.argv[2]
    failures = 0

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return fail(f"{path} has the top cells {tops}, not {level}")
    top = layout.cell(level)
    print(f"VIEWS GDS {level} {top.dbbox()} um, {len(layout.layer_indexes())} layers, {layout.cells()} cells")
    if top.bbox().empty():
        failures += fail(f"{level} is empty in {path}")

    # The slice in the top, against the slice's own GDS. The comparison
    # merges each layer first, because the merged GDS draws the standard
    # cells that both levels use twice over.
    if len(sys.argv) > 3:
        slice_layout = db.Layout()
        slice_layout.read(sys.argv[3])
        expected = slice_layout.cell("ege_slice")
        found = layout.cell("ege_slice")
        if expected is None:
            return fail(f"{sys.argv[3]} has no cell ege_slice")
        if found is None:
            return fail(f"{path} has no cell ege_slice")
        copies = sum(1 for child in top.each_inst() if child.cell_index == found.cell_index())
        print(f"VIEWS GDS ege_slice placed {copies} times in {level}")
        if copies != 8:
            failures += fail(f"ege_slice is placed {copies} times in {level}, not 8")
        if placements(layout, found) != placements(slice_layout, expected):
            failures += fail("ege_slice in the top places other cells than the slice's GDS")
        if not same_cell(layout, found, slice_layout, expected):
            failures += fail("ege_slice in the top draws other shapes than the slice's GDS")
        differing = []
        for name in sorted({name for name, _ in placements(slice_layout, expected)}):
            child = layout.cell(name)
            if child is None or not same_cell(layout, child, slice_layout, slice_layout.cell(name)):
                differing.append(name)
        print(f"VIEWS GDS {len(differing)} of the slice's cells differ in {level}")
        if differing:
            failures += fail(f"cells of the slice differ in the top: {' '.join(differing[:5])}")

    if failures:
        print(f"VIEWS gds FAIL {failures} findings")
        return 1
    print("VIEWS gds PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
