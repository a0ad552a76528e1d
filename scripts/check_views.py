#!/usr/bin/env python3
import argparse
import re
import sys

# Constraint arcs are read at their own grid point, so print precision alone separates them from flat timing.
# Delay arcs are read between load points, and the table adds the load at the driver where flat timing has it at the
# end of the port wire. The derivation is in Spurwing-DPD integration, section "View check".
TOLERANCE_PS = 2.0
UNCOMPARED = ("min_pulse_width", "minimum_period")

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


# abstract

def read_lef(path, dbu):
    tokens = re.sub(r"#[^\n]*", " ", read_text(path)).split()
    macros = {}
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: ends inside a statement")
        position += 1
        return tokens[position - 1]

    def to_dbu(text):
        try:
            return round(float(text) * dbu)
        except ValueError:
            raise ViewError(f"{path}: '{text}' is not a number")

    def skip_statement():
        while take() != ";":
            pass

    def shapes(end_words):
        found = set()
        layer = None
        while True:
            word = take()
            if word in end_words:
                return found, word
            if word == "LAYER":
                layer = take()
                skip_statement()
            elif word == "RECT":
                values = []
                while (word := take()) != ";":
                    values.append(word)
                if values and values[0] == "MASK":
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise ViewError(f"{path}: unreadable RECT")
                x1, y1, x2, y2 = (to_dbu(value) for value in values)
                found.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif word in ("POLYGON", "VIA", "PATH"):
                raise ViewError(f"{path}: {word} shapes are not read by this check")
            else:
                skip_statement()

    while position < len(tokens):
        word = take()
        if word != "MACRO":
            continue
        macro = {"name": take(), "size": None, "origin": (0, 0), "pins": {}, "obstructions": set()}
        macros[macro["name"]] = macro
        while True:
            word = take()
            if word == "END":
                if take() != macro["name"]:
                    raise ViewError(f"{path}: macro {macro['name']} ends under another name")
                break
            if word == "SIZE":
                width, by, height, end = take(), take(), take(), take()
                if by != "BY" or end != ";":
                    raise ViewError(f"{path}: unreadable SIZE")
                macro["size"] = (to_dbu(width), to_dbu(height))
            elif word == "ORIGIN":
                x, y, end = take(), take(), take()
                macro["origin"] = (to_dbu(x), to_dbu(y))
            elif word == "PIN":
                name = take()
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                while True:
                    word = take()
                    if word == "END":
                        if take() != name:
                            raise ViewError(f"{path}: pin {name} ends under another name")
                        break
                    if word == "DIRECTION":
                        pin["direction"] = take()
                        skip_statement()
                    elif word == "USE":
                        pin["use"] = take()
                        skip_statement()
                    elif word == "PORT":
                        found, _ = shapes({"END"})
                        pin["shapes"] |= found
                    else:
                        skip_statement()
                macro["pins"][name] = pin
            elif word == "OBS":
                found, _ = shapes({"END"})
                macro["obstructions"] |= found
            else:
                skip_statement()
    return macros


# routed layout

def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    pins_section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not (units and design and die and pins_section):
        raise ViewError(f"{path}: no UNITS, DESIGN, DIEAREA or PINS section")
    points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(xs) != 2 or len(ys) != 2:
        raise ViewError(f"{path}: the die area is not a rectangle")

    pins = {}
    for statement in pins_section.group(2).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ViewError(f"{path}: unreadable pin statement '{statement.strip()[:60]}'")
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        ports = []
        current = None
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "PORT" or (word == "LAYER" and current is None):
                current = {"shapes": [], "place": None}
                ports.append(current)
                if word == "PORT":
                    index += 1
                    continue
            if word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
                index += 2
            elif word == "USE":
                pin["use"] = tokens[index + 1]
                index += 2
            elif word == "LAYER":
                layer = tokens[index + 1]
                index += 2
                while tokens[index] != "(":
                    index += 2
                numbers = [tokens[index + 1], tokens[index + 2], tokens[index + 5], tokens[index + 6]]
                if tokens[index + 3] != ")" or tokens[index + 4] != "(" or tokens[index + 7] != ")":
                    raise ViewError(f"{path}: unreadable shape of pin {name}")
                current["shapes"].append((layer, *map(int, numbers)))
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                if current is None:
                    raise ViewError(f"{path}: pin {name} is placed before it has a shape")
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ViewError(f"{path}: unreadable placement of pin {name}")
                orientation = tokens[index + 5]
                if orientation not in ORIENTATIONS:
                    raise ViewError(f"{path}: pin {name} has orientation {orientation}")
                current["place"] = (int(tokens[index + 2]), int(tokens[index + 3]), orientation)
                index += 6
            elif word in ("POLYGON", "VIA"):
                raise ViewError(f"{path}: pin {name} has a {word}, which this check does not read")
            else:
                index += 1
        for port in ports:
            if port["place"] is None:
                raise ViewError(f"{path}: pin {name} has a shape without a placement")
            x0, y0, orientation = port["place"]
            for layer, x1, y1, x2, y2 in port["shapes"]:
                corners = [ORIENTATIONS[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
                px = [x0 + x - xs[0] for x, _ in corners]
                py = [y0 + y - ys[0] for _, y in corners]
                pin["shapes"].add((layer, min(px), min(py), max(px), max(py)))
        pins[name] = pin
    if len(pins) != int(pins_section.group(1)):
        raise ViewError(f"{path}: PINS says {pins_section.group(1)} pins, {len(pins)} were read")

    layers = set()
    for section in ("NETS", "SPECIALNETS"):
        found = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}", text, re.M | re.S)
        if not found:
            raise ViewError(f"{path}: no {section} section")
        layers |= set(re.findall(r"(?:\+\s*(?:ROUTED|FIXED|COVER|RECT)|\bNEW)\s+([A-Za-z]\w*)", found.group(1)))
    return {
        "design": design.group(1),
        "dbu": int(units.group(1)),
        "size": (xs[1] - xs[0], ys[1] - ys[0]),
        "pins": pins,
        "wiring_layers": layers,
    }


def check_abstract(lef_path, def_path):
    layout = read_def(def_path)
    macros = read_lef(lef_path, layout["dbu"])
    if layout["design"] not in macros:
        raise ViewError(f"{lef_path}: no macro {layout['design']}")
    macro = macros[layout["design"]]
    misses = []
    if macro["size"] != layout["size"]:
        misses.append(f"outline {macro['size']} in the abstract, {layout['size']} in the layout (dbu)")
    if macro["origin"] != (0, 0):
        misses.append(f"abstract origin {macro['origin']} is not the die corner")

    for name in sorted(set(layout["pins"]) - set(macro["pins"])):
        misses.append(f"pin {name} is missing from the abstract")
    for name in sorted(set(macro["pins"]) - set(layout["pins"])):
        misses.append(f"pin {name} of the abstract is not in the layout")
    moved = 0
    for name in sorted(set(layout["pins"]) & set(macro["pins"])):
        drawn, abstract = layout["pins"][name], macro["pins"][name]
        if drawn["direction"] != abstract["direction"]:
            misses.append(f"pin {name} is {abstract['direction']} in the abstract, "
                          f"{drawn['direction']} in the layout")
        if drawn["use"] != abstract["use"]:
            misses.append(f"pin {name} is {abstract['use']} in the abstract, {drawn['use']} in the layout")
        if drawn["shapes"] != abstract["shapes"]:
            moved += 1
            extra = sorted(abstract["shapes"] - drawn["shapes"])[:2]
            lost = sorted(drawn["shapes"] - abstract["shapes"])[:2]
            misses.append(f"pin {name} shapes differ: abstract {extra}, layout {lost}")

    obstructed = {shape[0] for shape in macro["obstructions"]}
    for layer in sorted(layout["wiring_layers"] - obstructed):
        misses.append(f"layer {layer} carries wiring in the layout and has no obstruction in the abstract")

    print(f"check views: abstract {lef_path}: {len(macro['pins'])} pins, layout {def_path}: "
          f"{len(layout['pins'])} pins, {moved} with other shapes")
    print(f"check views:   wiring on {' '.join(sorted(layout['wiring_layers']))}, "
          f"obstructed {' '.join(sorted(obstructed))}")
    return misses


# timing models

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = read_text(path)
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}: cannot parse near offset {position}")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)[1:-1]))
        elif match.group(2) is not None:
            tokens.append(("mark", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("word", match.group(3)))

    index = 0

    def expect(mark):
        nonlocal index
        if index >= len(tokens) or tokens[index] != ("mark", mark):
            found = tokens[index][1] if index < len(tokens) else "the end"
            raise ViewError(f"{path}: expected '{mark}', found '{found}'")
        index += 1

    def statement(parent):
        nonlocal index
        kind, name = tokens[index]
        if kind != "word":
            raise ViewError(f"{path}: expected a name, found '{name}'")
        index += 1
        if tokens[index] == ("mark", ":"):
            index += 1
            value = tokens[index][1]
            index += 1
            expect(";")
            parent.attributes[name] = value
            return
        expect("(")
        arguments = []
        while tokens[index] != ("mark", ")"):
            if tokens[index][0] != "mark":
                arguments.append(tokens[index][1])
            elif tokens[index][1] != ",":
                raise ViewError(f"{path}: unexpected '{tokens[index][1]}' in the arguments of {name}")
            index += 1
        index += 1
        if index < len(tokens) and tokens[index] == ("mark", "{"):
            index += 1
            group = Group(name, arguments)
            while tokens[index] != ("mark", "}"):
                statement(group)
            index += 1
            parent.groups.append(group)
        else:
            if index < len(tokens) and tokens[index] == ("mark", ";"):
                index += 1
            parent.complex.setdefault(name, []).append(arguments)

    root = Group("file", [])
    try:
        while index < len(tokens):
            statement(root)
    except IndexError:
        raise ViewError(f"{path}: ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text, path):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise ViewError(f"{path}: '{text}' is not a list of numbers")


def table_value(table, templates, point, path):
    values = [numbers(row, path) for row in table.complex.get("values", [[]])[0]]
    if not values:
        raise ViewError(f"{path}: a {table.kind} table has no values")
    if table.arguments[0] == "scalar":
        return values[0][0]
    template = templates.get(table.arguments[0])
    if template is None:
        raise ViewError(f"{path}: no template {table.arguments[0]}")
    axes = []
    for axis in (1, 2, 3):
        variable = template.attributes.get(f"variable_{axis}")
        if variable is None:
            break
        index = table.complex.get(f"index_{axis}", template.complex.get(f"index_{axis}"))
        if index is None:
            raise ViewError(f"{path}: template {table.arguments[0]} has no index_{axis}")
        if variable not in point:
            raise ViewError(f"{path}: a {table.kind} table is indexed by {variable}, which this check does not set")
        axes.append((numbers(index[0][0], path), point[variable]))
    if len(axes) == 1:
        rows = [row[0] for row in values] if len(values) > 1 else values[0]
        return interpolate(axes[0][0], rows, axes[0][1], path)
    if len(axes) == 2:
        along = [interpolate(axes[1][0], row, axes[1][1], path) for row in values]
        return interpolate(axes[0][0], along, axes[0][1], path)
    raise ViewError(f"{path}: a {table.kind} table has {len(axes)} axes")


def interpolate(index, values, x, path):
    if len(index) != len(values):
        raise ViewError(f"{path}: a table has {len(values)} values on an axis of {len(index)}")
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and x > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (x - x0) / (x1 - x0)


# Each model arc, read at the flat conditions: clock and data edges arriving sharp at the pins, as the models are
# written without a driving cell, and the load that flat timing put on the output.
def model_arcs(path, loads):
    library = read_liberty(path)
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: holds {len(cells)} cells")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    arcs = {}
    left_out = {}

    def record(key, value):
        if key in arcs:
            raise ViewError(f"{path}: two arcs for {' '.join(map(str, key))}")
        arcs[key] = value

    for pin in pins:
        name = pin.arguments[0]
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin", name)
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for table, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    for group in timing.children(table):
                        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                        record(("check", check, name, related, edge), table_value(group, templates, point, path))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = kind.split("_")[0]
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    for group in timing.children(table):
                        point = {"input_net_transition": 0.0}
                        record(("tree", side, name, edge), table_value(group, templates, point, path))
            elif kind == "rising_edge":
                # the writer keeps the early delays in the group with an sdf_cond
                sides = ("min",) if "sdf_cond" in timing.attributes else ("max",)
                # the output pin's own capacitance is the wire inside the block, which the top's net counts too
                try:
                    inside = float(pin.attributes["capacitance"])
                except (KeyError, ValueError):
                    raise ViewError(f"{path}: output {name} has no capacitance")
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    for group in timing.children(table):
                        # an output that flat timing did not reach is read at no load, and stands as a miss
                        for load in loads.get(name, [None]):
                            total = inside + (load or 0.0)
                            point = {"input_net_transition": 0.0, "total_output_net_capacitance": total}
                            for side in sides:
                                record(("delay", side, name, related, edge, load),
                                       table_value(group, templates, point, path))
            else:
                left_out[kind] = left_out.get(kind, 0) + 1
    return arcs, left_out


def read_flat(path):
    figures = {}
    scene = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        header = re.match(r"# flat timing of \S+ in (\w+) mode at (\w+),", line)
        if header:
            scene = header.groups()
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if fields[0] == "check" and len(fields) == 6:
                figures[("check", fields[1], fields[2], fields[3], fields[4])] = float(fields[5])
            elif fields[0] == "tree" and len(fields) == 5:
                figures[("tree", fields[1], fields[2], fields[3])] = float(fields[4])
            elif fields[0] == "delay" and len(fields) == 7:
                figures[("delay", fields[1], fields[2], fields[3], fields[4], float(fields[5]))] = float(fields[6])
            else:
                raise ValueError
        except ValueError:
            raise ViewError(f"{path}:{number}: unparsed line '{line}'")
    if not figures or scene is None:
        raise ViewError(f"{path}: no flat timing figures, or no mode and corner in its header")
    return scene, figures


def check_model(liberty_path, flat_path):
    (mode, corner), flat = read_flat(flat_path)
    loads = {}
    for key in flat:
        if key[0] == "delay":
            loads.setdefault(key[2], set()).add(key[5])
    arcs, left_out = model_arcs(liberty_path, loads)
    misses = []
    for key in sorted(set(flat) - set(arcs), key=str):
        misses.append(f"flat timing has {' '.join(map(str, key))} = {flat[key]:.2f} ps, the model has no such arc")
    for key in sorted(set(arcs) - set(flat), key=str):
        misses.append(f"the model has {' '.join(map(str, key))} = {arcs[key]:.2f} ps, flat timing has no such path")
    worst = {}
    outside = []
    for key in set(arcs) & set(flat):
        difference = arcs[key] - flat[key]
        if key[0] not in worst or abs(difference) > abs(worst[key[0]][0]):
            worst[key[0]] = (difference, key)
        if abs(difference) > TOLERANCE_PS:
            outside.append((abs(difference), f"{' '.join(map(str, key))}: model {arcs[key]:.2f} ps, "
                                             f"flat {flat[key]:.2f} ps, off by {difference:+.2f} ps"))
    misses += [text for _, text in sorted(outside, reverse=True)]
    compared = len(set(arcs) & set(flat))
    print(f"check views: model {liberty_path} against flat timing in {mode} mode at {corner}: {compared} arcs "
          f"compared, {len(outside)} outside the tolerance")
    for kind in ("check", "delay", "tree"):
        if kind in worst:
            difference, key = worst[kind]
            print(f"check views:   worst {kind} difference {difference:+.3f} ps at {' '.join(map(str, key[1:]))}")
        else:
            misses.append(f"no {kind} arcs were compared")
    for kind, count in sorted(left_out.items()):
        if kind in UNCOMPARED:
            print(f"check views:   not compared: {count} {kind}")
        else:
            misses.append(f"the model has {count} {kind} arcs, which this check does not read")
    if worst:
        print(f"FIGURE view_difference_{mode}_{corner}_ps {max(abs(value[0]) for value in worst.values()):.3f}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--timing", nargs=2, action="append", default=[], metavar=("LIBERTY", "FLAT_TABLE"))
    arguments = parser.parse_args()
    if not (arguments.lef and arguments.layout) and not arguments.timing:
        parser.error("nothing to check")

    print(f"check views: tolerance {TOLERANCE_PS} ps on every timing arc, none on pin shapes")
    misses = []
    try:
        if arguments.lef or arguments.layout:
            if not (arguments.lef and arguments.layout):
                raise ViewError("the abstract needs both --lef and --def")
            misses += check_abstract(arguments.lef, arguments.layout)
        for liberty_path, flat_path in arguments.timing:
            misses += check_model(liberty_path, flat_path)
    except ViewError as error:
        print(f"check views: cannot check: {error}")
        print("check views: FAIL")
        return 2

    for miss in misses[:40]:
        print(f"MISS check_views {miss}")
    if len(misses) > 40:
        print(f"MISS check_views and {len(misses) - 40} more")
    print(f"check views: {'PASS' if not misses else 'FAIL'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
