#!/usr/bin/env python3
# ============================================================================
# stream_gds.py : layout of a DEF with its cells' and blocks' GDS
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


class Merge:
    """Copies cells from GDS sources into the layout read from the DEF.

    The standard cells are shared by name. Every other cell of a source keeps
    its name unless the layout already holds one of that name, in which case
    it is renamed after the block that brought it, so that two blocks with
    like-named but different subcells (the SRAMs do this) stay apart.
    """

    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.library_cells = {cell.name: cell for cell in library.each_cell()}
        self.shared = {}
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def layer(self, info):
        key = (info.layer, info.datatype)
        if key not in self.layers:
            self.layers[key] = self.layout.layer(db.LayerInfo(info.layer, info.datatype))
        return self.layers[key]

    def fill(self, target, source, source_cell, copied, owner):
        for index in source.layer_indexes():
            shapes = source_cell.shapes(index)
            if not shapes.is_empty():
                target.shapes(self.layer(source.get_info(index))).insert(shapes)
        for inst in source_cell.each_inst():
            child = source.cell(inst.cell_index)
            array = inst.cell_inst.dup()
            array.cell_index = self.copy(source, child, copied, owner)
            target.insert(array)

    def standard_cell(self, name):
        if name not in self.shared:
            target = self.layout.cell(name)
            if target is None:
                target = self.layout.create_cell(name)
            else:
                target.clear()
            self.shared[name] = target.cell_index()
            self.fill(target, self.library, self.library_cells[name], {}, "")
        return self.shared[name]

    def copy(self, source, source_cell, copied, owner):
        key = source_cell.cell_index()
        if key in copied:
            return copied[key]
        name = source_cell.name
        if name in self.library_cells:
            copied[key] = self.standard_cell(name)
            return copied[key]
        if self.layout.has_cell(name):
            name = f"{owner}__{name}"
        target = self.layout.create_cell(name)
        copied[key] = target.cell_index()
        self.fill(target, source, source_cell, copied, owner)
        return copied[key]

    def replace(self, cell, source):
        """Replaces a cell read from LEF by the top cell of its GDS."""
        source_cell = source.cell(cell.name)
        cell.clear()
        self.fill(cell, source, source_cell, {source_cell.cell_index(): cell.cell_index()},
                  cell.name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="GDS of the standard cells")
    parser.add_argument("--macros", nargs="*", default=[],
                        help="GDS files whose top cell is a macro or hardened block")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # The technology's LEF and map paths would count from the DEF's folder,
    # so they are given here in full.
    technology = db.Technology()
    technology.load(options.tech)
    load = technology.load_layout_options
    config = load.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in options.lef]
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(options.tech)),
                                   config.map_file)
    config.read_lef_with_def = False
    via_prefix = config.via_cellname_prefix
    load.lefdef_config = config

    layout = db.Layout()
    layout.read(options.def_file, load)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {options.top} in {options.def_file}")

    library = db.Layout()
    library.read(options.cells)
    merge = Merge(layout, library)

    macros = {}
    for path in options.macros:
        source = db.Layout()
        source.read(path)
        for cell in source.top_cells():
            macros[cell.name] = source

    missing = []
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if cell.name in merge.library_cells:
            merge.standard_cell(cell.name)
        elif cell.name in macros:
            merge.replace(cell, macros[cell.name])
        elif not cell.name.startswith(via_prefix):
            missing.append(cell.name)
    if missing:
        sys.exit("stream_gds: no layout for " + " ".join(sorted(missing)))

    # Outlines, blockages and regions have no stream layer.
    for index in list(layout.layer_indexes()):
        if layout.get_info(index).layer < 0:
            layout.delete_layer(index)

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(options.out, save)
    print(f"stream_gds: {options.out}, {layout.cells()} cells, top {options.top}")


if __name__ == "__main__":
    main()
