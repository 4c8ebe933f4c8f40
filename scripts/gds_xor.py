import argparse
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells ({[c.name for c in tops]}), expected one")
    return layout, tops[0]


def region(layout, top, index, deep_store):
    iterator = top.begin_shapes_rec(index)
    if deep_store is None:
        return db.Region(iterator)
    return db.Region(iterator, deep_store)


def texts(layout, top, index):
    found = set()
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser(description="per-layer XOR of two GDS files")
    parser.add_argument("reference")
    parser.add_argument("layout")
    parser.add_argument("--flat", action="store_true", help="flatten the top cell instead of a deep XOR")
    options = parser.parse_args()
    args = [options.reference, options.layout]
    flat = options.flat
    try:
        layout_a, top_a = load(args[0])
        layout_b, top_b = load(args[1])
    except Exception as error:
        print(f"READ ERROR: {error}")
        return 2

    print(f"A {args[0]}: top {top_a.name}, dbu {layout_a.dbu}, {layout_a.cells()} cells")
    print(f"B {args[1]}: top {top_b.name}, dbu {layout_b.dbu}, {layout_b.cells()} cells")
    differs = False
    if top_a.name != top_b.name:
        print("top cell names differ")
        differs = True
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        print("database units differ")
        differs = True

    layers = {}
    for layout, key in ((layout_a, "a"), (layout_b, "b")):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), {})[key] = index

    store_a = None if flat else db.DeepShapeStore()
    store_b = None if flat else db.DeepShapeStore()
    print(f"mode: {'flat' if flat else 'deep (hierarchical XOR, counted flat)'}")
    print(f"{'layer':>10} {'shapes A':>12} {'shapes B':>12} {'xor shapes':>11} {'labels A':>9} {'labels B':>9} {'label diff':>10}")
    total = 0
    for key in sorted(layers):
        entry = layers[key]
        reg_a = region(layout_a, top_a, entry["a"], store_a) if "a" in entry else db.Region()
        reg_b = region(layout_b, top_b, entry["b"], store_b) if "b" in entry else db.Region()
        if layout_b.dbu != layout_a.dbu:
            reg_b = reg_b.transformed(db.ICplxTrans(layout_b.dbu / layout_a.dbu))
        xor = reg_a ^ reg_b
        count_a = reg_a.count()
        count_b = reg_b.count()
        xor_count = xor.count()
        labels_a = texts(layout_a, top_a, entry["a"]) if "a" in entry else set()
        labels_b = texts(layout_b, top_b, entry["b"]) if "b" in entry else set()
        label_diff = len(labels_a ^ labels_b)
        total += xor_count + label_diff
        print(f"{key[0]:>6}/{key[1]:<3} {count_a:>12} {count_b:>12} {xor_count:>11} {len(labels_a):>9} {len(labels_b):>9} {label_diff:>10}")
    print(f"TOTAL differing shapes and labels: {total}")
    return 1 if (total or differs) else 0


if __name__ == "__main__":
    sys.exit(main())
