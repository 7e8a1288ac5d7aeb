"""Front-end layer comparison of two GDS files"""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_TABLE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                           "sg13g2.lyp")

# Layers that every placed standard cell draws, so an empty one means a broken read
MUST_HOLD = ("Activ", "GatPoly", "Cont")


def front_end_layers(path, first_metal):
    """Layer entries of the kit's table that come before the first metal, in table order"""
    entries = []
    root = ElementTree.parse(path).getroot()
    for properties in root.iter("properties"):
        name = properties.findtext("name") or ""
        source = (properties.findtext("source") or "").split("@")[0].strip()
        if name.split(".")[0] == first_metal:
            return entries
        if not source:
            continue
        try:
            layer, datatype = (int(number) for number in source.split("/"))
        except ValueError:
            raise ValueError(f"{path}: cannot read the source '{source}' of layer {name}")
        entries.append((name, layer, datatype))
    raise ValueError(f"{path}: no {first_metal} entry, so the front-end layers are unknown")


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def shapes(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def xor_count(base, revised, threads):
    """Shapes of the XOR of two flat regions, computed in tiles"""
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.input("base", base)
    processor.input("revised", revised)
    processor.output("difference", difference)
    processor.tile_size(200.0, 200.0)
    processor.threads = threads
    processor.queue("_output(difference, base ^ revised)")
    processor.execute("layer comparison")
    difference.merge()
    return difference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--layer-table", default=LAYER_TABLE)
    parser.add_argument("--first-metal", default="Metal1")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    try:
        entries = front_end_layers(arguments.layer_table, arguments.first_metal)
        print(f"compare: {len(entries)} layers below {arguments.first_metal} in {arguments.layer_table}")
        base, base_top = load(arguments.base)
        print(f"compare: read {arguments.base}, top cell {base_top.name}")
        revised, revised_top = load(arguments.revised)
        print(f"compare: read {arguments.revised}, top cell {revised_top.name}")
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"compare: FAIL, {error}")
        return 1

    # Shapes on a front-end layer number under a datatype that the table
    # leaves out are compared too
    listed = {(layer, datatype) for _, layer, datatype in entries}
    numbers = {layer for _, layer, _ in entries}
    for layout in (base, revised):
        for info in layout.layer_infos():
            if info.layer in numbers and (info.layer, info.datatype) not in listed:
                entries.append((f"{info.layer}/{info.datatype}", info.layer, info.datatype))
                listed.add((info.layer, info.datatype))

    failed = []
    print(f"{'layer':<24} {'GDS':>7} {'base':>10} {'revised':>10} {'differ':>8}")
    for name, layer, datatype in entries:
        try:
            before = shapes(base, base_top, layer, datatype)
            after = shapes(revised, revised_top, layer, datatype)
            difference = xor_count(before, after, arguments.threads)
            count = difference.count()
        except RuntimeError as error:
            print(f"{name:<24} {layer:>3}/{datatype:<3} cannot be read: {error}")
            failed.append(name)
            continue
        print(f"{name:<24} {layer:>3}/{datatype:<3} {before.count():>10} {after.count():>10} {count:>8}")
        if count:
            box = difference.bbox()
            print(f"  {name} differs in {count} shapes within ({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f})"
                  f" to ({box.right * base.dbu:.3f}, {box.top * base.dbu:.3f}) um")
            failed.append(name)
        if name.split(".")[0] in MUST_HOLD and name.endswith(".drawing") and before.is_empty():
            print(f"  {name} holds no shapes in the base GDS, so its cells were not read")
            failed.append(name)

    if failed:
        print(f"compare: FAIL on {len(failed)} layers: {', '.join(failed)}")
        return 1
    print(f"compare: PASS, {len(entries)} layers equal through Cont")
    return 0


if __name__ == "__main__":
    sys.exit(main())
