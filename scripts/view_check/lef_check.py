# LEF view against the routed database

import os
import sys

import odb

check = "lef"
failures = []


def say(text):
    print(f"{check}: {text}", flush=True)


def failure(text):
    failures.append(text)
    say(f"failure: {text}")


def give_up(text):
    failure(text)
    print(f"{check}: FAIL  {text}", flush=True)
    sys.exit(1)


class Unparsed(Exception):
    pass


# Split the LEF into statements of words, each with its line number
#
# MACRO, PIN, PORT, OBS, UNITS and END close without a semicolon. END stands alone inside PORT
# and OBS and takes a name everywhere else.
def statements(path):
    tokens = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            tokens.extend((word, number) for word in line.replace(";", " ; ").split())
    position = 0
    context = yield
    while position < len(tokens):
        word, number = tokens[position]
        if word in ("PORT", "OBS", "UNITS") or (word == "END" and context in ("port", "obs")):
            length = 1
        elif word in ("MACRO", "PIN", "END"):
            length = 2
        else:
            length = next((i for i in range(position, len(tokens)) if tokens[i][0] == ";"), None)
            if length is None:
                raise Unparsed(f"line {number}: statement '{word} ...' is not closed by a semicolon")
            length = length - position + 1
        words = [w for w, _ in tokens[position:position + length] if w != ";"]
        if len(words) < (2 if length == 2 else 1):
            raise Unparsed(f"line {number}: '{word}' is cut short by the end of the file")
        position += length
        context = yield words, number


# Read the abstract written by write_abstract_lef
#
# Only the statements of a block abstract are understood. Any other statement stops the check,
# so that a construct the comparison does not cover is never passed over.
def read_lef(path):
    lef = {"units": None, "macros": {}}
    macro = pin = None
    shapes = None
    layer = None
    context = "top"
    reader = statements(path)
    next(reader)
    while True:
        try:
            words, number = reader.send(context)
        except StopIteration:
            break
        key = words[0]

        def bad():
            raise Unparsed(f"line {number}: '{' '.join(words)}' is not understood in {context}")

        def microns(values):
            try:
                return [float(value) for value in values]
            except ValueError:
                bad()

        if context == "top":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and len(words) == 2:
                continue
            if words == ["UNITS"]:
                context = "units"
            elif key == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "class": None, "size": None, "origin": (0.0, 0.0),
                         "foreign": None, "pins": {}, "obs": []}
                if words[1] in lef["macros"]:
                    raise Unparsed(f"line {number}: macro {words[1]} is defined twice")
                lef["macros"][words[1]] = macro
                context = "macro"
            elif words == ["END", "LIBRARY"]:
                context = "done"
            else:
                bad()
        elif context == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                lef["units"] = microns(words[2:])[0]
            elif words == ["END", "UNITS"]:
                context = "top"
            else:
                bad()
        elif context == "macro":
            if key == "CLASS" and len(words) in (2, 3):
                macro["class"] = " ".join(words[1:])
            elif key == "FOREIGN" and len(words) in (2, 4):
                macro["foreign"] = (words[1], *microns(words[2:]))
            elif key == "ORIGIN" and len(words) == 3:
                macro["origin"] = tuple(microns(words[1:]))
            elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = tuple(microns([words[1], words[3]]))
            elif key in ("SYMMETRY", "SITE"):
                continue
            elif key == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise Unparsed(f"line {number}: pin {words[1]} is defined twice")
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
                context = "pin"
            elif words == ["OBS"]:
                shapes = macro["obs"]
                layer = None
                context = "obs"
            elif words == ["END", macro["name"]]:
                context = "top"
            else:
                bad()
        elif context == "pin":
            if key == "DIRECTION" and len(words) in (2, 3):
                pin["direction"] = words[1]
            elif key == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif key == "SHAPE" and len(words) == 2:
                continue
            elif words == ["PORT"]:
                shapes = pin["shapes"]
                layer = None
                context = "port"
            elif words == ["END", pin_name]:
                context = "macro"
            else:
                bad()
        elif context in ("port", "obs"):
            if key == "LAYER" and len(words) == 2:
                layer = words[1]
            elif key == "RECT" and layer is not None:
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4:
                    bad()
                shapes.append((layer, *microns(values), number))
            elif words == ["END"]:
                context = "pin" if context == "port" else "macro"
            else:
                bad()
        else:
            bad()
    if context != "done":
        raise Unparsed(f"the file ends inside {context}, END LIBRARY missing")
    return lef


def to_units(value, scale, what):
    units = value * scale
    if abs(units - round(units)) > 1e-6:
        failure(f"{what} {value} um is off the {1 / scale:g} um database grid")
    return int(round(units))


def text_rect(rect, scale):
    return "(" + " ".join(f"{value / scale:g}" for value in rect) + ")"


# Report whether the rectangles together cover the box
def covers(rects, box):
    x1, y1, x2, y2 = box
    clipped = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    if x1 == x2 or y1 == y2:
        return any(a <= x1 and c >= x2 and b <= y1 and d >= y2 for a, b, c, d in rects)
    edges = sorted({x1, x2} | {r[0] for r in clipped} | {r[2] for r in clipped})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((b, d) for a, b, c, d in clipped if a <= left and c >= right)
        reach = y1
        for bottom, top in spans:
            if bottom > reach:
                break
            reach = max(reach, top)
        if reach < y2:
            return False
    return True


def grow(boxes, layer, x1, y1, x2, y2):
    box = boxes.get(layer)
    if box is None:
        boxes[layer] = [x1, y1, x2, y2]
    else:
        box[0], box[1] = min(box[0], x1), min(box[1], y1)
        box[2], box[3] = max(box[2], x2), max(box[3], y2)


# Find the bounding box of the layout on each layer
#
# Routed wires count by their path points (patches, which lie next to a point, are left out),
# cells and macros by their outline on every layer of their master. A box is therefore never
# smaller than the shapes it stands for by more than half a wire width. Pin shapes are left
# out, because the LEF's pins stand for them.
def used_layers(block):
    boxes = {}
    decoder = odb.dbWireDecoder()
    path_codes = {decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE}
    point_codes = {decoder.POINT, decoder.POINT_EXT}
    via_codes = {decoder.VIA, decoder.TECH_VIA}
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            decoder.begin(wire)
            layer = None
            while True:
                code = decoder.next()
                if code == decoder.END_DECODE:
                    break
                if code in path_codes or code in via_codes:
                    layer = decoder.getLayer().getName()
                elif code in point_codes:
                    point = decoder.getPoint()
                    grow(boxes, layer, point[0], point[1], point[0], point[1])
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    for layer in (via.getBottomLayer(), via.getTopLayer()):
                        grow(boxes, layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                else:
                    grow(boxes, box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for fill in block.getFills():
        rect = fill.getRect()
        grow(boxes, fill.getTechLayer().getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    master_layers = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name not in master_layers:
            layers = set()
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    layers.update(box.getTechLayer().getName() for box in mpin.getGeometry() if box.getTechLayer())
            layers.update(box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer())
            master_layers[name] = layers
        outline = inst.getBBox()
        for layer in master_layers[name]:
            grow(boxes, layer, outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
    return boxes


def main():
    db_path = os.environ.get("VIEW_DB", "")
    lef_path = os.environ.get("VIEW_LEF", "")
    if not os.path.isfile(db_path):
        give_up(f"database '{db_path}' not found")
    if not os.path.isfile(lef_path):
        give_up(f"LEF view '{lef_path}' not found")

    # Read both views
    try:
        lef = read_lef(lef_path)
    except Unparsed as problem:
        give_up(f"{lef_path} {problem}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, db_path)
    except Exception as problem:
        give_up(f"database {db_path} does not read: {problem}")
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        give_up(f"database {db_path} holds no block")
    name = block.getName()
    scale = block.getDbUnitsPerMicron()
    tech = db.getTech()
    say(f"{name}, {os.path.basename(db_path)} against {os.path.basename(lef_path)}")
    if name not in lef["macros"]:
        give_up(f"the LEF has no macro {name} (it has {', '.join(sorted(lef['macros'])) or 'none'})")
    macro = lef["macros"][name]
    if len(lef["macros"]) > 1:
        failure(f"the LEF holds {len(lef['macros'])} macros, one expected")
    if lef["units"] is not None and lef["units"] != scale:
        say(f"note: LEF units {lef['units']:g} per um, database {scale}")

    # Compare the outline
    die = block.getDieArea()
    die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    width, height = die.dx() / scale, die.dy() / scale
    if macro["size"] is None:
        failure("the LEF gives no SIZE")
    else:
        size = (to_units(macro["size"][0], scale, "SIZE"), to_units(macro["size"][1], scale, "SIZE"))
        say(f"die {width:.3f} x {height:.3f} um, LEF SIZE {macro['size'][0]:g} BY {macro['size'][1]:g}")
        if size != (die.dx(), die.dy()):
            failure(f"LEF SIZE {macro['size'][0]:g} x {macro['size'][1]:g} um differs from the die {width:g} x {height:g} um")
    if macro["class"] != "BLOCK":
        failure(f"LEF CLASS is {macro['class']}, BLOCK expected")
    if macro["foreign"] is not None and macro["foreign"][0] != name:
        failure(f"LEF FOREIGN names {macro['foreign'][0]}, not {name}")

    # Place LEF shapes in the database's frame
    shift_x = die.xMin() + to_units(macro["origin"][0], scale, "ORIGIN")
    shift_y = die.yMin() + to_units(macro["origin"][1], scale, "ORIGIN")

    def placed(shape):
        layer, x1, y1, x2, y2, _ = shape
        rect = [to_units(value, scale, f"RECT on line {shape[5]}") for value in (x1, y1, x2, y2)]
        return (layer, rect[0] + shift_x, rect[1] + shift_y, rect[2] + shift_x, rect[3] + shift_y)

    # Compare pin names, directions, uses and shapes
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
    lef_pins = macro["pins"]
    missing = sorted(set(bterms) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(bterms))
    for pin in missing:
        failure(f"pin {pin} of the database is not in the LEF")
    for pin in extra:
        failure(f"LEF pin {pin} is not a port of the database")
    say(f"{len(bterms)} ports in the database, {len(lef_pins)} pins in the LEF")
    shapes_compared = 0
    pins_differing = 0
    for pin_name in sorted(set(bterms) & set(lef_pins)):
        bterm = bterms[pin_name]
        pin = lef_pins[pin_name]
        problems = []
        direction = bterm.getIoType()
        lef_direction = pin["direction"]
        if lef_direction != direction:
            problems.append(f"direction {lef_direction} in the LEF, {direction} in the database")
        if pin["use"] != bterm.getSigType():
            problems.append(f"use {pin['use']} in the LEF, {bterm.getSigType()} in the database")
        database_shapes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                 for bpin in bterm.getBPins() for box in bpin.getBoxes())
        view_shapes = sorted(placed(shape) for shape in pin["shapes"])
        shapes_compared += len(view_shapes)
        if not database_shapes:
            problems.append("the database has no pin shape")
        if view_shapes != database_shapes:
            only_view = [s for s in view_shapes if s not in database_shapes]
            only_database = [s for s in database_shapes if s not in view_shapes]
            for layer, *rect in only_view[:3]:
                problems.append(f"LEF shape {layer} {text_rect(rect, scale)} is not in the database")
            for layer, *rect in only_database[:3]:
                problems.append(f"database shape {layer} {text_rect(rect, scale)} is not in the LEF")
            if len(only_view) + len(only_database) > 6:
                problems.append(f"{len(only_view)} LEF and {len(only_database)} database shapes differ in all")
            if not only_view and not only_database:
                problems.append("a shape is repeated")
        if problems:
            pins_differing += 1
            for problem in problems:
                failure(f"pin {pin_name}: {problem}")
    layers = sorted({shape[0] for pin in lef_pins.values() for shape in pin["shapes"]})
    say(f"{shapes_compared} pin shapes compared on {', '.join(layers) or 'no layer'}, "
        f"{len(lef_pins) - pins_differing} pins agree, {pins_differing} differ")

    # Check that the obstructions cover every used layer
    #
    # Cut layers are left out, because write_abstract_lef obstructs only the metal and implant
    # layers and a via never reaches past the metal above and below it.
    obstructions = {}
    for shape in macro["obs"]:
        layer, *rect = placed(shape)
        if tech.findLayer(layer) is None:
            failure(f"LEF obstruction on line {shape[5]} is on {layer}, which the technology lacks")
            continue
        obstructions.setdefault(layer, []).append(rect)
        if rect[0] < die_box[0] or rect[1] < die_box[1] or rect[2] > die_box[2] or rect[3] > die_box[3]:
            say(f"note: obstruction {layer} {text_rect(rect, scale)} reaches outside the die")
    say("reading the layout's shapes")
    boxes = used_layers(block)
    order = {layer.getName(): index for index, layer in enumerate(tech.getLayers())}
    checked = []
    uncovered = 0
    for layer in sorted(boxes, key=lambda name: order.get(name, len(order))):
        tech_layer = tech.findLayer(layer)
        if tech_layer is not None and tech_layer.getType() == "CUT":
            continue
        box = boxes[layer]
        checked.append(layer)
        if layer not in obstructions:
            failure(f"layer {layer} is used by the layout {text_rect(box, scale)} but has no obstruction")
            uncovered += 1
        elif not covers(obstructions[layer], box):
            failure(f"the obstructions on {layer} leave part of the layout {text_rect(box, scale)} uncovered")
            uncovered += 1
    unused = sorted(set(obstructions) - set(checked), key=lambda name: order.get(name, len(order)))
    say(f"used layers {' '.join(checked) or 'none'}, {len(checked) - uncovered} covered, {uncovered} not")
    if unused:
        say(f"note: obstructions on {' '.join(unused)} cover no shape of the layout")

    summary = (f"die {width:g} x {height:g} um, {len(lef_pins)} pins, {shapes_compared} shapes, "
               f"obstructions on {len(checked)} used layers")
    if failures:
        print(f"{check}: FAIL  {len(failures)} failures, {failures[0]}", flush=True)
        sys.exit(1)
    print(f"{check}: PASS  {summary}", flush=True)
    sys.exit(0)


main()
