#!/usr/bin/env python3
"""Read-back of the integration views."""

import argparse
import collections
import pathlib
import re
import sys

import klayout.db as db

failures = []


def verdict(passed, line):
    print(f"{'pass' if passed else 'FAIL'}  {line}")
    if not passed:
        failures.append(line)


def info(line):
    print(f"info  {line}")


def sample(items, count=4):
    items = sorted(items)
    text = ", ".join(str(item) for item in items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


# Read the layout facts of the database and the abstract

def read_layout(path):
    facts = {"pins": {"odb": {}, "lef": {}}, "obs": {"odb": [], "lef": []}, "tiles": {}, "die_points": [],
             "layers": {}}
    for line in path.read_text().splitlines():
        field = line.split("\t")
        if field[0] == "dbu":
            facts["dbu"] = int(field[1])
        elif field[0] == "layer":
            facts["layers"][field[1]] = field[2]
        elif field[0] == "die_box":
            facts["die_box"] = tuple(map(int, field[1:5]))
        elif field[0] == "die_point":
            facts["die_points"].append((int(field[1]), int(field[2])))
        elif field[0] == "size":
            facts["size"] = (int(field[2]), int(field[3]))
            facts["class"] = field[4]
        elif field[0] == "pin":
            source, name, direction, use, layer = field[1:6]
            pin = facts["pins"][source].setdefault(name, {"direction": direction, "use": use, "shapes": set()})
            pin["shapes"].add((layer, *map(int, field[6:10])))
        elif field[0] == "obs":
            facts["obs"][field[1]].append((field[2], *map(int, field[3:7])))
        elif field[0] == "tile":
            facts["tiles"][field[1]] = (field[2], field[3], *map(int, field[4:8]))
        else:
            sys.exit(f"{path}: unknown line {line!r}")
    for key in ("dbu", "die_box", "size"):
        if key not in facts:
            sys.exit(f"{path}: no {key} line")
    return facts


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_lef(facts):
    dbu = facts["dbu"]
    box = facts["die_box"]
    width, height = box[2] - box[0], box[3] - box[1]
    verdict(box[:2] == (0, 0) and facts["size"] == (width, height) and facts["class"] == "BLOCK",
            f"LEF size {facts['size'][0] / dbu:g} x {facts['size'][1] / dbu:g} um, class {facts['class']}, "
            f"die {width / dbu:g} x {height / dbu:g} um")

    # Find the notch and the arms of the L from the die's own obstructions
    notch_layers = {}
    for layer, *rect in facts["obs"]["odb"]:
        notch_layers.setdefault(layer, []).append(tuple(rect))
    notches = {rect for rects in notch_layers.values() for rect in rects}
    if len(notches) != 1:
        verdict(False, f"die obstructions: {len(notches)} different rectangles, expected the notch alone")
        return
    notch = notches.pop()
    arms = [(box[0], box[1], box[2], notch[1]), (box[0], notch[1], notch[0], box[3])]
    points = facts["die_points"]
    outline = {(box[0], box[1]), (box[2], box[1]), (box[2], notch[1]), (notch[0], notch[1]),
               (notch[0], box[3]), (box[0], box[3])}
    verdict(set(points) == outline and notch[2:] == box[2:],
            f"die outline is the L with the notch {notch[0] / dbu:g} to {notch[2] / dbu:g} by "
            f"{notch[1] / dbu:g} to {notch[3] / dbu:g} um, {len(set(points))} corners")

    # Check the abstract's obstructions
    lef_obstructions = {}
    for layer, *rect in facts["obs"]["lef"]:
        lef_obstructions.setdefault(layer, []).append(tuple(rect))
    closed = [layer for layer in notch_layers if facts["layers"].get(layer) != "CUT"]
    open_notch = [layer for layer in closed if not any(covers(rect, notch) for rect in lef_obstructions.get(layer, []))]
    verdict(closed and not open_notch,
            f"LEF obstructs the notch on the {len(closed)} layers of the die's obstructions other than cuts"
            + (f", open on {sample(open_notch)}" if open_notch else ""))
    metals = sorted((layer for layer in notch_layers if re.fullmatch(r"M\d+", layer)), key=lambda name: int(name[1:]))
    open_arms = [layer for layer in metals
                 if not all(any(covers(rect, arm) for rect in lef_obstructions.get(layer, [])) for arm in arms)]
    verdict(metals and not open_arms, f"LEF obstructs both arms on {metals[0]} to {metals[-1]}"
            + (f", open on {sample(open_arms)}" if open_arms else ""))
    pad = lef_obstructions.get("Pad", [])
    verdict(pad and not any(overlaps(rect, arm) for rect in pad for arm in arms),
            "LEF leaves Pad open over both arms, for the chip's supply vias to M9")

    # Check the abstract's pins against the database
    odb_pins = facts["pins"]["odb"]
    lef_pins = facts["pins"]["lef"]
    verdict(set(odb_pins) == set(lef_pins),
            f"pins: {len(lef_pins)} in the LEF, {len(odb_pins)} in the database"
            + (f", only in the database {sample(set(odb_pins) - set(lef_pins))}" if set(odb_pins) - set(lef_pins) else "")
            + (f", only in the LEF {sample(set(lef_pins) - set(odb_pins))}" if set(lef_pins) - set(odb_pins) else ""))
    differ = [name for name in set(odb_pins) & set(lef_pins) if odb_pins[name] != lef_pins[name]]
    layers = collections.Counter(layer for pin in lef_pins.values() for layer, *_ in pin["shapes"])
    verdict(not differ, f"pins: direction, use, layer and shape alike in the LEF and the database "
            f"({', '.join(f'{count} shapes on {layer}' for layer, count in sorted(layers.items()))})"
            + (f", differ at {sample(differ)}" if differ else ""))
    for name in sorted(differ)[:4]:
        print(f"        {name}: database {odb_pins[name]['direction']} {odb_pins[name]['use']} "
              f"{sample(odb_pins[name]['shapes'], 2)}; LEF {lef_pins[name]['direction']} "
              f"{lef_pins[name]['use']} {sample(lef_pins[name]['shapes'], 2)}")
    outside = [name for name, pin in lef_pins.items() for layer, *rect in pin["shapes"]
               if overlaps(rect, notch) or not covers(box, rect)]
    verdict(not outside, "pins: every shape inside the L" + (f", outside at {sample(outside)}" if outside else ""))


# Check the merged GDS

def layer_map(path):
    text = pathlib.Path(path).read_text()
    found = {}
    for match in re.finditer(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text):
        found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for name in ("DIEAREA", "M1.PIN", "M1.LABEL"):
        if name not in found:
            sys.exit(f"{path}: no {name} in its layer map")
    return found


def cell_content(layout, cell):
    content = collections.Counter()
    for index in layout.layer_indexes():
        info_text = layout.get_info(index).to_s()
        for shape in cell.shapes(index).each():
            content[(info_text, str(shape))] += 1
    for instance in cell.each_inst():
        array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
        content[(instance.cell.name, str(instance.dcplx_trans), *array)] += 1
    return content


def check_gds(facts, gds_path, top_path, tile_path, cell_libraries, layers):
    layout = db.Layout()
    layout.read(str(gds_path))
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    if names != ["mothwort_eq"]:
        verdict(False, f"GDS top cells {names}, expected mothwort_eq")
        return
    top = tops[0]
    scale = layout.dbu * facts["dbu"]
    dbu = facts["dbu"]

    def database_units(value):
        return round(value * scale)

    def rect(box):
        return tuple(database_units(value) for value in (box.left, box.bottom, box.right, box.top))

    def layer(name):
        number, datatype = layers[name]
        return layout.find_layer(number, datatype)

    # Check the outline
    box = rect(top.bbox())
    verdict(box == (0, 0, *facts["size"]),
            f"GDS top cell {box[2] / dbu:g} x {box[3] / dbu:g} um, LEF {facts['size'][0] / dbu:g} x {facts['size'][1] / dbu:g} um")
    outline_layer = layer("DIEAREA")
    polygons = [shape.polygon for shape in top.shapes(outline_layer).each()] if outline_layer is not None else []
    points = {(database_units(point.x), database_units(point.y)) for polygon in polygons for point in polygon.each_point_hull()}
    verdict(len(polygons) == 1 and points == set(facts["die_points"]),
            f"GDS outline: {len(polygons)} polygon on DIEAREA with {len(points)} corners, as the database's die")

    # Check the pin shapes and labels
    lef_pins = facts["pins"]["lef"]
    expected = collections.defaultdict(set)
    for name, pin in lef_pins.items():
        for layer_name, *shape in pin["shapes"]:
            expected[layer_name].add(tuple(shape))
    missing = []
    extra = []
    for layer_name in sorted(set(expected) | {name[:-4] for name in layers if name.endswith(".PIN")}):
        index = layer(f"{layer_name}.PIN") if f"{layer_name}.PIN" in layers else None
        drawn = {rect(shape.bbox()) for shape in top.shapes(index).each()} if index is not None else set()
        missing += [(layer_name, shape) for shape in expected[layer_name] - drawn]
        extra += [(layer_name, shape) for shape in drawn - expected[layer_name]]
    verdict(not missing and not extra,
            f"GDS pin shapes: {sum(len(shapes) for shapes in expected.values())} as in the LEF"
            + (f", missing {sample(missing)}" if missing else "") + (f", extra {sample(extra)}" if extra else ""))
    labels = collections.defaultdict(list)
    for layer_name in expected:
        index = layer(f"{layer_name}.LABEL") if f"{layer_name}.LABEL" in layers else None
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            position = shape.text.trans.disp
            labels[shape.text.string].append((layer_name, database_units(position.x), database_units(position.y)))
    unlabelled = []
    for name, pin in lef_pins.items():
        if not any(label_layer == layer_name and shape[0] <= x <= shape[2] and shape[1] <= y <= shape[3]
                   for label_layer, x, y in labels.get(name, [])
                   for layer_name, *shape in pin["shapes"]):
            unlabelled.append(name)
    verdict(not unlabelled, f"GDS labels: every one of the {len(lef_pins)} pins named on its layer inside its shape"
            + (f", not at {sample(unlabelled)}" if unlabelled else ""))

    # Check the tile instances and the tile's cells
    placed = sorted(rect(instance.bbox()) for instance in top.each_inst() if instance.cell.name == "eq_tile")
    planned = sorted(tuple(tile[2:]) for tile in facts["tiles"].values() if tile[0] == "eq_tile")
    verdict(len(placed) == 16 and placed == planned,
            f"GDS tiles: {len(placed)} eq_tile instances, at the database's {len(planned)} places")
    tile_layout = db.Layout()
    tile_layout.read(str(tile_path))
    tile_cells = [cell for cell in layout.each_cell() if tile_layout.cell(cell.name) is not None]
    differ = [cell.name for cell in tile_cells
              if cell_content(layout, cell) != cell_content(tile_layout, tile_layout.cell(cell.name))]
    verdict(not differ and layout.cell("eq_tile") in tile_cells,
            f"GDS cells: eq_tile and the {len(tile_cells) - 1} cells below it as in the tile's own GDS"
            + (f", differ at {sample(differ)}" if differ else ""))

    # Check the standard cells against the kit, the rest against the top's GDS
    kit = {}
    for path in cell_libraries:
        library = db.Layout()
        library.read(str(path))
        for cell in library.each_cell():
            kit.setdefault(cell.name, (library, cell))
    own = [cell for cell in layout.each_cell() if cell not in tile_cells]
    standard = [cell for cell in own if cell.name in kit]
    differ = [cell.name for cell in standard if cell_content(layout, cell) != cell_content(*kit[cell.name])]
    verdict(standard and not differ, f"GDS cells: {len(standard)} standard cells of the top as in the kit's GDS"
            + (f", differ at {sample(differ)}" if differ else ""))
    top_layout = db.Layout()
    top_layout.read(str(top_path))
    rest = [cell for cell in own if cell.name not in kit]
    differ = [cell.name for cell in rest if top_layout.cell(cell.name) is None
              or cell_content(layout, cell) != cell_content(top_layout, top_layout.cell(cell.name))]
    verdict(not differ, f"GDS cells: the other {len(rest)} cells ({sample([cell.name for cell in rest], 3)}) "
            f"as in the top's own GDS" + (f", differ at {sample(differ)}" if differ else ""))


# Compare the models' port timing with flat timing

def read_timing(path):
    figures = {}
    clocks = {}
    for line in path.read_text().splitlines():
        field = line.split("\t")
        if field[0] == "port":
            figures[(field[1], field[2], field[3], field[4])] = float(field[5])
        elif field[0] == "clock":
            clocks[field[1]] = (float(field[2]), float(field[3]))
        else:
            sys.exit(f"{path}: unknown line {line!r}")
    if not figures:
        sys.exit(f"{path}: no port figures")
    return figures, clocks


def clock_tree(lib_path, pin):
    text = pathlib.Path(lib_path).read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"{lib_path}: no pin {pin}")
    found = {}
    for kind in ("min", "max"):
        match = re.search(r"timing_type : " + kind + r"_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-0-9.]+)\"\)",
                          text[start:start + 2000])
        if not match:
            sys.exit(f"{lib_path}: no {kind}_clock_tree_path on {pin}")
        found[kind] = float(match.group(1))
    return found


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def check_timing(check_dir, views, corner, tolerance):
    flat, clocks = read_timing(check_dir / f"flat_{corner}.tsv")
    model, _ = read_timing(check_dir / f"model_{corner}.tsv")
    judged = ("setup", "hold", "late", "early")
    only_flat = [key for key in flat if key not in model and key[1] in judged]
    only_model = [key for key in model if key not in flat and key[1] in judged]
    verdict(not only_flat and not only_model,
            f"timing {corner}: {sum(1 for key in flat if key[1] in judged)} port checks flat, "
            f"{sum(1 for key in model if key[1] in judged)} in the model"
            + (f", only flat {sample(only_flat)}" if only_flat else "")
            + (f", only in the model {sample(only_model)}" if only_model else ""))

    # Compare by port group and kind
    groups = collections.defaultdict(list)
    for key in flat.keys() & model.keys():
        port, kind, clock, transition = key
        groups[(kind, group_name(port), clock)].append((model[key] - flat[key], port, transition))
    order = {"setup": 0, "hold": 1, "late": 2, "early": 3}
    for (kind, group, clock), differences in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        low = min(differences)
        high = max(differences)
        worst = max(differences, key=lambda item: abs(item[0]))
        ports = len({port for _, port, _ in differences})
        line = (f"timing {corner} {kind:<5} {group:<10} {clock:<7} {ports:4d} ports, model - flat "
                f"{low[0]:+7.2f} to {high[0]:+7.2f} ps, worst at {worst[1]} {worst[2]} "
                f"(flat {flat[(worst[1], kind, clock, worst[2])]:.2f} ps)")
        verdict(abs(worst[0]) <= tolerance, line + f", within {tolerance:g} ps")

    # Compare the insertion delay at the clock pin
    lib = views / f"mothwort_eq_{dict(SS='slow', TT='typical', FF='fast')[corner]}.lib"
    tree = clock_tree(lib, "clk")
    if "clk" not in clocks:
        verdict(False, f"timing {corner}: no flat clock arrival of clk")
        return
    early, late = clocks["clk"]
    verdict(abs(tree["min"] - early) <= tolerance and abs(tree["max"] - late) <= tolerance,
            f"timing {corner} clk: model clock tree path {tree['min']:.2f} to {tree['max']:.2f} ps, "
            f"flat arrival at the registers {early:.2f} to {late:.2f} ps, within {tolerance:g} ps")


# Compare the resolved constraints with the project's

def check_constraints(check_dir, tolerance):
    pairs = sorted(path.name[len("source_"):] for path in check_dir.glob("source_*.tsv"))
    if not pairs:
        verdict(False, "constraints: no sessions to compare")
    for name in pairs:
        source = {}
        resolved = {}
        for table, path in ((source, check_dir / f"source_{name}"), (resolved, check_dir / f"resolved_{name}")):
            if not path.exists():
                verdict(False, f"constraints {name}: no {path.name}")
                continue
            for line in path.read_text().splitlines():
                field = line.split("\t")
                if field[0] == "group":
                    table[(field[1], field[2])] = float(field[3])
                elif field[0] == "clock" and table is resolved:
                    info(f"constraints {name[:-len('.tsv')]} {field[1]}: slew {field[2]} ps at the pin, "
                         f"mean arrival {field[3]} ps at the registers")
                elif field[0] != "clock":
                    sys.exit(f"{path}: unknown line {line!r}")
        keys = source.keys() | resolved.keys()
        differences = [abs(resolved[key] - source[key]) for key in keys if key in source and key in resolved]
        missing = [key for key in keys if key not in source or key not in resolved]
        worst = max(differences, default=0.0)
        label = name[:-len(".tsv")]
        verdict(differences and not missing and worst <= tolerance,
                f"constraints {label}: worst slack of {len(keys)} path groups and delays, resolved against the "
                f"project's, differ by at most {worst:.1f} ps, within {tolerance:g} ps"
                + (f", missing {sample(missing)}" if missing else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("check", type=pathlib.Path)
    parser.add_argument("--top-gds", type=pathlib.Path, required=True)
    parser.add_argument("--tile-gds", type=pathlib.Path, required=True)
    parser.add_argument("--cell-gds", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--layer-map", type=pathlib.Path, required=True)
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--tolerance", type=float, default=3.0)
    args = parser.parse_args()

    facts = read_layout(args.check / "layout.tsv")
    check_lef(facts)
    check_gds(facts, args.views / "mothwort_eq.gds", args.top_gds, args.tile_gds, args.cell_gds,
              layer_map(args.layer_map))
    for corner in args.corners.split():
        check_timing(args.check, args.views, corner, args.tolerance)
    check_constraints(args.check, args.tolerance)

    print()
    print(f"Hand-off check {'FAIL' if failures else 'PASS'}" + (f": {len(failures)} failures" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
