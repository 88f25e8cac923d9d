#!/usr/bin/env python3
import fnmatch
import os
import re
import sys

import klayout.db as db

USAGE = "usage: check_rails.py TOP.gds TOP.def PARTITION.lef"

WANTED = {"u_stage1": "VDD", "u_stage2": "VDD", "u_stage3": "VDD_SW", "u_stage4": "VDD_SW"}
GROUND = "VSS"
RAILS = ("VDD", "VDD_SW", "VSS")
STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FE": db.DTrans.M45, "FW": db.DTrans.M135}

# The kit's SRAMs hold about 90 million bit-cell shapes and are left out as
# black boxes, so no rail may rely on an SRAM's own metal to be joined. The
# standard cells are left out too, to keep the extraction near ten minutes.
# Their supply rails lie under the grid's own Metal1 stripes, so no rail loses
# a joint.
LEFT_OUT = ("RM_IHPSG13_*", "sg13g2_*")


def read_layer_map(path):
    drawing = {}
    labels = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#"):
                continue
            name, purposes, number = fields[0], fields[1].split(","), (int(fields[2]), int(fields[3]))
            if name == "NAME" and purposes[0].endswith("/PIN"):
                labels[number] = purposes[0].split("/")[0]
            elif "VIA" in purposes:
                drawing.setdefault(name, number)
    missing = [name for name in STACK if name not in drawing]
    if missing:
        raise ValueError(f"{path}: no GDS layer for {' '.join(missing)}")
    return drawing, labels


def statements(lines):
    statement = []
    for line in lines:
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path, macro):
    units = None
    section = None
    ended = False
    placements = {}
    taps = {rail: [] for rail in RAILS}
    supplies = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
            elif section == "COMPONENTS" and words[0] == "-" and words[2:3] == [macro]:
                item = " ".join([line.strip()] + ([] if ";" in line else [next(statements(text))]))
                found = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
                if not found:
                    raise ValueError(f"{path}: {words[1]} is not placed")
                placements[words[1]] = (int(found[1]), int(found[2]), found[3])
            elif section == "PINS" and words[0] == "-":
                item = " ".join([line.strip()] + ([] if line.rstrip().endswith(";") else [next(statements(text))]))
                net = re.search(r"\+ NET (\S+)", item)
                if not net or net[1] not in taps:
                    continue
                for port in re.split(r"\+ PORT", item):
                    shape = re.search(r"\+ LAYER (\S+) .*?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                    if shape and place:
                        taps[net[1]].append((shape[1], [int(value) for value in shape.groups()[1:]],
                                             (int(place[1]), int(place[2]), place[3])))
            elif section == "SPECIALNETS" and words[0] == "-":
                header = line
                while "+" not in header and ";" not in header:
                    header += next(text)
                header = re.split(r"[+;]", header)[0]
                supplies[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
    if units is None or not ended:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS or no END DESIGN")
    return units, placements, taps, supplies


def read_lef(path):
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = layer = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN" and words[1] in ("VDD", GROUND):
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                x0, y0, x1, y1 = [float(value) for value in words[-4:]]
                pins[pin].append((layer, db.DBox(x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])))
            elif words[0] == "OBS" or (words[0] == "END" and words[1:2] == [macro]):
                break
    if macro is None or size is None or sorted(pins) != sorted(("VDD", GROUND)) or not all(pins.values()):
        raise ValueError(f"{path}: no macro with a SIZE and RECTs on PIN VDD and PIN {GROUND}")
    return macro, size, pins


def placement(x, y, orientation, size):
    rotation = db.DTrans(ORIENTATIONS[orientation])
    corner = rotation * db.DBox(0, 0, size[0], size[1])
    return db.DTrans(db.DVector(x - corner.left, y - corner.bottom)) * rotation


def main():
    if len(sys.argv) != 4:
        raise ValueError(USAGE)
    gds, def_file, lef = sys.argv[1:]
    layer_map = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    for path in (gds, def_file, lef, layer_map):
        if not os.path.isfile(path):
            raise ValueError(f"{path}: missing")

    drawing, label_layers = read_layer_map(layer_map)
    macro, size, pin_shapes = read_lef(lef)
    units, placements, taps, supplies = read_def(def_file, macro)

    # top metal stack, flat
    options = db.LoadLayoutOptions()
    options.properties_enabled = False
    layout = db.Layout()
    layout.read(gds, options)
    if len(layout.top_cells()) != 1:
        raise ValueError(f"{gds}: {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    extraction = db.LayoutToNetlist(top.name, layout.dbu)
    layers = {}
    for index, name in enumerate(STACK):
        shapes = top.begin_shapes_rec(layout.layer(*drawing[name]))
        for pattern in LEFT_OUT:
            shapes.unselect_cells(pattern)
        layers[name] = db.Region(shapes)
        extraction.register(layers[name], name)
        extraction.connect(layers[name])
        if index:
            extraction.connect(layers[STACK[index - 1]], layers[name])
    extraction.extract_netlist()

    def probe(layer, point):
        if layer not in layers:
            return None
        net = extraction.probe_net(layers[layer], point)
        return None if net is None else net.cluster_id

    # net names from the top's pin labels and the DEF's feed taps
    names = {}
    fed = {}
    for number, layer in label_layers.items():
        for shape in top.shapes(layout.layer(*number)).each():
            if shape.is_text():
                net = probe(layer, shape.dtext.trans.disp.to_p())
                if net is not None:
                    names.setdefault(net, set()).add(shape.dtext.string)
    pieces = {}
    for rail in RAILS:
        pieces[rail] = []
        for layer, (x0, y0, x1, y1), (x, y, orientation) in taps[rail]:
            box = db.DTrans(ORIENTATIONS[orientation]) * db.DBox(x0, y0, x1, y1)
            net = probe(layer, (box.center() + db.DVector(x, y)) * (1 / units))
            pieces[rail].append(net)
            if net is not None:
                names.setdefault(net, set()).add(rail)
                fed.setdefault(net, set()).add(rail)

    failed = False

    # partition pins, as laid out and as the database has them
    if sorted(placements) != sorted(WANTED):
        print(f"partitions of {macro} in the DEF: {' '.join(sorted(placements)) or 'none'}, "
              f"wanted {' '.join(sorted(WANTED))}")
        failed = True
    for instance in sorted(set(placements) & set(WANTED)):
        x, y, orientation = placements[instance]
        frame = placement(x / units, y / units, orientation, size)
        fields = []
        ok = True
        for pin, wanted in (("VDD", WANTED[instance]), (GROUND, GROUND)):
            seen = set()
            for layer, box in pin_shapes[pin]:
                net = probe(layer, frame * box.center())
                if net is None:
                    seen.add("none")
                elif net not in fed:
                    seen.add("unfed")
                seen |= names.get(net, set())
            layout_view = ",".join(sorted(seen)) or "none"
            explicit = [net for net, pins in supplies.items() if (instance, pin) in pins]
            database_view = explicit or [net for net, pins in supplies.items()
                                         if any(fnmatch.fnmatchcase(instance, name) and pin == pin_name
                                                for name, pin_name in pins)]
            database_view = ",".join(sorted(database_view)) or "none"
            ok &= layout_view == wanted and database_view == wanted
            fields.append(f"{pin} layout={layout_view} database={database_view} wanted={wanted}")
        print(f"{instance} {' '.join(fields)} {'ok' if ok else 'FAIL'}")
        failed |= not ok

    # each rail one piece that reaches every tap
    for rail in RAILS:
        reached = [net for net in pieces[rail] if net is not None]
        rail_names = set().union(*[names[net] for net in set(reached)])
        ok = reached and len(reached) == len(pieces[rail]) and len(set(reached)) == 1 and rail_names == {rail}
        print(f"rail {rail} taps={len(pieces[rail])} reached={len(reached)} pieces={len(set(reached))} "
              f"names={','.join(sorted(rail_names)) or 'none'} {'ok' if ok else 'FAIL'}")
        failed |= not ok

    return failed


if __name__ == "__main__":
    try:
        failed = main()
    except (OSError, ValueError, RuntimeError, KeyError, IndexError, StopIteration) as error:
        print(f"error: {error}")
        failed = True
    print("RAILS FAIL" if failed else "RAILS PASS")
    sys.exit(1 if failed else 0)
