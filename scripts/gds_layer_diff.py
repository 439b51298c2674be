#!/usr/bin/env python3
"""GDS comparison layer by layer"""

import argparse
import collections
import fnmatch
import os
import re
import sys

import klayout.db as db


def layer_names(technology):
    """Kit name of each GDS layer and datatype, from the layer map of a KLayout technology file and the layer
    properties beside it"""
    names = {}
    properties = os.path.splitext(technology)[0] + ".lyp"
    if os.path.isfile(properties):
        text = open(properties).read()
        for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@", text):
            names[source] = re.sub(r"^\d+\s*/\s*\d+\s*", "", name).strip()
    text = open(technology).read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[f"{layer}/{datatype}"] = name
    return names


def read_layout(path):
    if not os.path.isfile(path):
        raise OSError(f"{path} is missing")
    print(f"gds_layers: reading {path}", flush=True)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise OSError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def own_shapes(layout, cell, info, recursive=False):
    """Polygons and texts of one layer in a cell, or under it, in its coordinates and database units"""
    index = layout.find_layer(info)
    texts = collections.Counter()
    if index is None:
        return db.Region(), texts
    if recursive:
        polygons = db.Region(cell.begin_shapes_rec(index))
        iterator = cell.begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            texts[(text.string, text.x, text.y)] += 1
            iterator.next()
    else:
        polygons = db.Region(cell.shapes(index))
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            texts[(shape.text.string, shape.text.x, shape.text.y)] += 1
    polygons.merged_semantics = False
    return polygons, texts


def difference(first, second):
    """Shapes only in the first set and only in the second"""
    first_polygons, first_texts = first
    second_polygons, second_texts = second
    return (first_polygons.not_in(second_polygons).count() + sum((first_texts - second_texts).values()),
            second_polygons.not_in(first_polygons).count() + sum((second_texts - first_texts).values()))


def instances(layout, cell):
    """Each child instance by cell name, transformation and array, with its count"""
    children = collections.Counter()
    for instance in cell.each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        children[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), array)] += 1
    return children


def shape_count(layout, name, info, cache):
    """Shapes of one layer under a cell, counted from its own shapes and those of its children"""
    key = (id(layout), name, info.layer, info.datatype)
    if key not in cache:
        cell = layout.cell(name)
        index = layout.find_layer(info)
        count = 0 if index is None else cell.shapes(index).size()
        if (id(layout), name) not in cache:
            children = collections.Counter()
            for (child, _, array), number in instances(layout, cell).items():
                children[child] += number * (array[2] * array[3] if array else 1)
            cache[(id(layout), name)] = children
        for child, number in cache[(id(layout), name)].items():
            count += number * shape_count(layout, child, info, cache)
        cache[key] = count
    return cache[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--allow", action="append", default=[], help="name of layers that may differ, * allowed")
    arguments = parser.parse_args()

    # Read the layer names and both layouts
    try:
        names = layer_names(arguments.tech)
        first, first_top = read_layout(arguments.first)
        second, second_top = read_layout(arguments.second)
    except (OSError, RuntimeError) as error:
        print(f"gds_layers: FAIL, {error}")
        return 2
    if first.dbu != second.dbu:
        print(f"gds_layers: FAIL, the database units differ ({first.dbu:g} against {second.dbu:g} um)")
        return 1
    if first_top.name != second_top.name:
        print(f"gds_layers: FAIL, the top cells differ ({first_top.name} against {second_top.name})")
        return 1

    # Compare the cells below the top by content. Where they all agree, only the top cell's own shapes and its
    # instances can differ, which is far quicker than comparing the flat layers.
    layers = sorted({(info.layer, info.datatype) for layout in (first, second) for info in layout.layer_infos()})
    infos = [db.LayerInfo(layer, datatype) for layer, datatype in layers]
    common = sorted({cell.name for cell in first.each_cell()} & {cell.name for cell in second.each_cell()} - {first_top.name})
    changed = []
    for name in common:
        first_cell, second_cell = first.cell(name), second.cell(name)
        if instances(first, first_cell) != instances(second, second_cell) or any(
                difference(own_shapes(first, first_cell, info), own_shapes(second, second_cell, info)) != (0, 0)
                for info in infos):
            changed.append(name)
    flat = bool(changed)
    if flat:
        print(f"gds_layers: {len(changed)} cells below the top differ, such as {changed[0]}, so the layers are compared flat")
    else:
        print(f"gds_layers: the {len(common)} cells below the top agree, so the top cells are compared")
        first_children = instances(first, first_top)
        second_children = instances(second, second_top)
        only_first = first_children - second_children
        only_second = second_children - first_children
        print(f"gds_layers: {sum(only_first.values())} instances only in the first, {sum(only_second.values())} only in "
              "the second")

    # Count on each layer the shapes that only one of the two holds
    rows = []
    cache = {}
    for (layer, datatype), info in zip(layers, infos):
        first_shapes = own_shapes(first, first_top, info, recursive=flat)
        second_shapes = own_shapes(second, second_top, info, recursive=flat)
        removed, added = difference(first_shapes, second_shapes)
        total = [shape_count(layout, top.name, info, cache) for layout, top in ((first, first_top), (second, second_top))]
        if not flat:
            for (name, _, array), count in only_first.items():
                removed += count * shape_count(first, name, info, cache) * (array[2] * array[3] if array else 1)
            for (name, _, array), count in only_second.items():
                added += count * shape_count(second, name, info, cache) * (array[2] * array[3] if array else 1)
        rows.append((names.get(f"{layer}/{datatype}", "unnamed"), f"{layer}/{datatype}", *total, removed, added))

    # List every layer, then the ones that differ
    print(f"{'layer':<16} {'gds':>7} {'first':>10} {'second':>10} {'only first':>10} {'only second':>11}")
    for row in rows:
        print(f"{row[0]:<16} {row[1]:>7} {row[2]:>10} {row[3]:>10} {row[4]:>10} {row[5]:>11}")
    differing = [row for row in rows if row[4] or row[5]]
    unexpected = [row for row in differing if not any(fnmatch.fnmatchcase(row[0], pattern) for pattern in arguments.allow)]
    for row in differing:
        allowed = "" if row in unexpected else ", allowed"
        print(f"gds_layers: {row[0]} ({row[1]}) differs in {row[4] + row[5]} shapes, {row[4]} only in the first and "
              f"{row[5]} only in the second{allowed}")
    if unexpected:
        listing = ", ".join(f"{row[0]} ({row[4] + row[5]})" for row in unexpected)
        print(f"gds_layers: FAIL, {len(unexpected)} layers differ that may not: {listing}")
        return 1
    print(f"gds_layers: PASS, {len(differing)} of {len(rows)} layers differ"
          + (f", all allowed: {', '.join(row[0] for row in differing)}" if differing else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
