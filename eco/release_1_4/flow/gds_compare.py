"""GDS comparison by cell and layer"""

import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(lyp):
    """Names of the kit's layers by layer and datatype, from its layer properties"""
    names = {}
    with open(lyp) as file:
        text = file.read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)@", text):
        words = name.split()
        if len(words) >= 4 and words[1] == "/":
            names[tuple(int(part) for part in source.split("/"))] = f"{words[3]} {words[4] if len(words) > 4 else ''}".strip()
    return names


def cell_shapes(layout, cell):
    """Each layer's shapes and the instances of one cell, as counted strings"""
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = collections.Counter()
        for shape in cell.shapes(index).each():
            if shape.is_text():
                shapes[f"text {shape.text}"] += 1
            elif shape.is_box() or shape.is_polygon() or shape.is_path():
                shapes[str(shape.polygon)] += 1
            else:
                shapes[str(shape)] += 1
        if shapes:
            layers[(info.layer, info.datatype)] = shapes
    instances = collections.Counter()
    for instance in cell.each_inst():
        instances[(layout.cell(instance.cell_index).name, f"{instance.cplx_trans} {instance.size()}")] += 1
    return layers, instances


def cell_layers(layout, name, names):
    """Names of the layers that one cell draws on, its own shapes only"""
    cell = layout.cell(name)
    found = []
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.append(f"{info.layer}/{info.datatype} {names.get((info.layer, info.datatype), 'unnamed')}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files cell by cell and layer by layer")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lyp", required=True, help="KLayout layer properties with the layers' names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    names = layer_names(args.lyp)
    if not names:
        print(f"ERROR: no layer names in {args.lyp}")
        return 1

    # Read both files
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"gds_compare: {path} read, top cell {layout.top_cell().name}, {layout.cells()} cells")
    before, after = layouts

    # Compare the cells of the same name
    rows = []
    changed_layers = collections.Counter()
    before_cells = {cell.name for cell in before.each_cell()}
    after_cells = {cell.name for cell in after.each_cell()}
    for name in sorted(before_cells ^ after_cells):
        rows.append(f"cell {name}: only in {'the first' if name in before_cells else 'the second'} file")
    for name in sorted(before_cells & after_cells):
        old_layers, old_instances = cell_shapes(before, before.cell(name))
        new_layers, new_instances = cell_shapes(after, after.cell(name))
        if old_instances != new_instances:
            removed = collections.Counter(child for child, _ in (old_instances - new_instances).elements())
            added = collections.Counter(child for child, _ in (new_instances - old_instances).elements())
            for child in sorted(set(removed) | set(added)):
                layout = after if child in after_cells else before
                drawn = cell_layers(layout, child, names)
                rows.append(f"cell {name}: instances of {child} ({', '.join(drawn) or 'no own shapes'}) "
                            f"{removed[child]} removed, {added[child]} added")
                for layer in drawn:
                    changed_layers[layer] += removed[child] + added[child]
        for layer in sorted(set(old_layers) | set(new_layers)):
            old = old_layers.get(layer, collections.Counter())
            new = new_layers.get(layer, collections.Counter())
            if old == new:
                continue
            removed = sum((old - new).values())
            added = sum((new - old).values())
            label = names.get(layer, "unnamed")
            rows.append(f"cell {name}: layer {layer[0]}/{layer[1]} ({label}) {removed} shapes removed, {added} added")
            changed_layers[f"{layer[0]}/{layer[1]} {label}"] += removed + added

    # Write the report
    with open(args.out, "w") as file:
        file.write(f"GDS comparison of {args.before} and {args.after}\n")
        for row in rows:
            file.write(row + "\n")
        file.write(f"changed layers: {', '.join(sorted(changed_layers)) if changed_layers else 'none'}\n")
    for row in rows:
        print(f"gds_compare: {row}")
    print(f"gds_compare: changed layers: {', '.join(sorted(changed_layers)) if changed_layers else 'none'}")
    print(f"gds_compare: report in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
