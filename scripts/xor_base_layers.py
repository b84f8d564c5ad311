"""XOR of two layouts on every layer below Metal1, as a metal-only respin needs it, or on every layer.

Run with a Python that has the klayout module:
    python scripts/xor_base_layers.py [--every-layer] BASE.gds RESPIN.gds LAYER.map LAYERS.lyp REPORT
The layers from Metal1 up, with their vias, are taken from the layer map by name; every other layer that
either layout holds is compared, and the layer properties give the names in the report. The report lists each layer and its differences, and the exit code is 1 when
any layer differs or a layout can't be read.
"""

import re
import sys

import klayout.db as db

METALS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


def metal_layer_numbers(map_file):
    numbers = set()
    found = set()
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) < 4 or line.startswith("#"):
                continue
            name = (fields[1] if fields[0] == "NAME" else fields[0]).split("/")[0]
            if name in METALS:
                numbers.add(int(fields[2]))
                found.add(name)
    if found != METALS:
        sys.exit("xor: the layer map lacks " + " ".join(sorted(METALS - found)))
    return numbers


def layer_names(properties_file):
    with open(properties_file) as text:
        pairs = re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)", text.read())
    return {(int(layer), int(datatype)): name for name, layer, datatype in pairs}


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("xor: %s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def main():
    arguments = sys.argv[1:]
    every_layer = arguments[:1] == ["--every-layer"]
    if every_layer:
        arguments = arguments[1:]
    if len(arguments) != 5:
        sys.exit(__doc__)
    base_file, respin_file, map_file, properties_file, report_file = arguments
    metals = metal_layer_numbers(map_file)
    if every_layer:
        metals = set()
    names = layer_names(properties_file)
    base, base_top = read(base_file)
    respin, respin_top = read(respin_file)

    layers = set()
    for layout in (base, respin):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in metals:
                layers.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = 8
    failed = 0
    lines = []
    for layer, datatype in sorted(layers):
        regions = []
        for layout, top in ((base, base_top), (respin, respin_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        shapes = [region.count() for region in regions]
        verdict = "PASS" if count == 0 else "FAIL"
        failed += count != 0
        name = names.get((layer, datatype), "-")
        lines.append("%s  %-18s %3d/%-3d  %9d %9d shapes  %d differences" % (verdict, name, layer, datatype, shapes[0], shapes[1], count))

    # The top cells' instances that hold base layers (cells, not vias) must stand where they stood.
    def instances(layout, top):
        indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in metals]
        base_cells = {cell.cell_index() for cell in layout.each_cell()
                      if any(not cell.bbox(index).empty() for index in indexes)}
        return sorted((inst.cell.name, str(inst.trans)) for inst in top.each_inst() if inst.cell_index in base_cells)

    moved = set(instances(base, base_top)) ^ set(instances(respin, respin_top))
    verdict = "PASS" if not moved else "FAIL"
    failed += bool(moved)
    lines.append("%s  instances of the top cell: %d differ%s" % (verdict, len(moved),
                 "" if not moved else ", first " + " ".join(sorted(name for name, _ in moved)[:5])))

    with open(report_file, "w") as report:
        report.write("XOR of %s against %s %s, %d layers\n" % (respin_file, base_file,
                     "on every layer" if every_layer else "below Metal1", len(layers)))
        report.write("\n".join(lines) + "\n")
        report.write("%s: %d layers or checks differ\n" % ("FAIL" if failed else "PASS", failed))
    print("\n".join(lines))
    print("%s: %d layers or checks differ" % ("FAIL" if failed else "PASS", failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
