#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ["south", "west", "east", "north"]
# south and north run west to east, west and east south to north
ALONG = {"south": 0, "north": 0, "west": 1, "east": 1}
LAYERS = {"south": "M5", "north": "M5", "west": "M4", "east": "M4"}
SIDE_PITCH_MAX_UM = 2.16


class CheckError(Exception):
    pass


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def read_pin_file(path):
    order = {edge: [] for edge in EDGES}
    seen = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"no pin order file: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in order:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        if words[1] in seen:
            raise CheckError(f"{path}:{number}: {words[1]} is listed twice")
        seen.add(words[1])
        order[words[0]].append(words[1])
    return order


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read_def_pins(path):
    """Signal pins of a DEF: name -> (layer, (x0, y0, x1, y1) in um), and the die box in um."""
    units = None
    die = None
    text = []
    try:
        with open(path) as handle:
            inside = False
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)]
                    if len(points) < 2:
                        raise CheckError(f"{path}: unparsed die area: {stripped}")
                    die = (min(p[0] for p in points), min(p[1] for p in points),
                           max(p[0] for p in points), max(p[1] for p in points))
                elif stripped.startswith("PINS "):
                    inside = True
                elif stripped.startswith("END PINS"):
                    break
                elif inside:
                    text.append(stripped)
            else:
                raise CheckError(f"{path}: no PINS section")
    except OSError as error:
        raise CheckError(f"no DEF: {error}")
    if units is None or die is None:
        raise CheckError(f"{path}: no units or die area before the pins")

    pins = {}
    for statement in " ".join(text).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (.*)$", statement)
        if not match:
            raise CheckError(f"{path}: unparsed pin: {statement[:80]}")
        name = match.group(1).replace("\\", "")
        body = match.group(2)
        if "+ USE POWER" in body or "+ USE GROUND" in body:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b", body)
        if len(layers) != 1 or len(places) != 1:
            raise CheckError(f"{path}: unparsed pin {name}: {statement[:120]}")
        layer, *box = layers[0]
        x, y, orient = places[0]
        corners = [transform(orient, int(box[0]), int(box[1])), transform(orient, int(box[2]), int(box[3]))]
        pins[name] = (layer, (
            (int(x) + min(c[0] for c in corners)) / units, (int(y) + min(c[1] for c in corners)) / units,
            (int(x) + max(c[0] for c in corners)) / units, (int(y) + max(c[1] for c in corners)) / units))
    return pins, tuple(value / units for value in die)


def edge_of(box, die):
    touching = []
    if abs(box[1] - die[1]) < 1e-6:
        touching.append("south")
    if abs(box[3] - die[3]) < 1e-6:
        touching.append("north")
    if abs(box[0] - die[0]) < 1e-6:
        touching.append("west")
    if abs(box[2] - die[2]) < 1e-6:
        touching.append("east")
    return touching[0] if len(touching) == 1 else None


def converter_group():
    quads = []
    for k in range(32):
        quads.append([f"dac_data[{k}]"] + [f"lb_data[{3 * k + j}]" for j in range(3)])
    return quads


def specification_faults(order):
    """The rules of the interface, floorplan and plan documents, on one west-to-east (south-to-north) order."""
    faults = []

    def first_difference(label, got, want):
        for index, (have, expected) in enumerate(zip(got, want)):
            if have != expected:
                return f"{label}: position {index + 1} holds {have}, where {expected} belongs"
        if len(got) != len(want):
            return f"{label}: {len(got)} ports, where {len(want)} belong"
        return None

    # south: band A, then DAC and loopback, then band B
    south = order["south"]
    groups = []
    for name in south:
        if name.startswith("band_a_"):
            group = "band A"
        elif name.startswith("band_b_"):
            group = "band B"
        elif name.startswith(("dac_", "lb_")) or name in ("clk_dp", "clk_lb"):
            group = "DAC and loopback"
        else:
            faults.append(f"south edge: {name} does not belong on the converter edge")
            continue
        if not groups or groups[-1][0] != group:
            groups.append((group, []))
        groups[-1][1].append(name)
    runs = [group for group, _ in groups]
    if runs != ["band A", "DAC and loopback", "band B"]:
        faults.append(f"south edge runs {', '.join(runs)} from west to east, where band A, DAC and loopback, "
                      f"band B belong")
        return faults
    band_a, middle, band_b = (names for _, names in groups)
    for label, got, prefix in (("band A", band_a, "band_a"), ("band B", band_b, "band_b")):
        fault = first_difference(label, got, bus(f"{prefix}_data", 32) + [f"{prefix}_valid"])
        if fault:
            faults.append(fault)

    # one DAC bit to three loopback bits, the valids last, the clocks between the quads nearest the centre
    quads = converter_group()
    data = [name for name in middle if name not in ("clk_dp", "clk_lb")]
    fault = first_difference("DAC and loopback", data, [name for quad in quads for name in quad] + ["dac_valid", "lb_valid"])
    if fault:
        faults.append(fault)
    if "clk_dp" not in middle or "clk_lb" not in middle:
        faults.append("DAC and loopback: clk_dp or clk_lb is not in the group")
    else:
        west = middle.index("clk_dp")
        if middle.index("clk_lb") != west + 1:
            faults.append("DAC and loopback: clk_lb does not follow clk_dp")
        centre = len(data) / 2
        boundaries = range(0, 4 * len(quads) + 1, 4)
        nearest = min(boundaries, key=lambda boundary: (abs(boundary - centre), boundary))
        if west != nearest:
            faults.append(f"DAC and loopback: the clocks stand after {west} pins, where the quad boundary nearest "
                          f"the centre is after {nearest}")

    # ring in on the west edge, ring out on the east, reset and test on the north
    expected = {
        "west": ["rst_ring_n", "clk_ring"] + bus("ring_in_data", 8) + ["ring_in_frame"],
        "east": bus("ring_out_data", 8) + ["ring_out_frame"],
        "north": ["rst_dp_n", "rst_lb_n", "test_mode", "scan_clk", "scan_en"]
        + [name for chain in range(8) for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")],
    }
    for edge, want in expected.items():
        fault = first_difference(f"{edge} edge", order[edge], want)
        if fault:
            faults.append(fault)
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="pin order file")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    arguments = parser.parse_args()

    try:
        listed = read_pin_file(arguments.pins)
        pins, die = read_def_pins(arguments.def_file)
    except CheckError as error:
        print(f"pin order: {error}")
        print("pin order: FAIL")
        return 2

    failed = False

    def verdict(ok, text):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        failed |= not ok

    # the pin order file against the specification
    faults = specification_faults(listed)
    for fault in faults:
        print(f"MISS pin_order file {fault}")
    verdict(not faults, f"{arguments.pins} gives the specification's order")

    # the DEF's pins, sorted along their edges, against the file
    placed = {edge: [] for edge in EDGES}
    off_edge = []
    for name, (layer, box) in pins.items():
        edge = edge_of(box, die)
        if edge is None:
            off_edge.append(name)
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        placed[edge].append((centre[ALONG[edge]], name, layer))
    verdict(not off_edge, f"every signal pin touches exactly one die edge {' '.join(sorted(off_edge)[:5])}".rstrip())
    for edge in EDGES:
        placed[edge].sort()
    in_def = {edge: [name for _, name, _ in placed[edge]] for edge in EDGES}

    listed_names = {name for edge in EDGES for name in listed[edge]}
    unlisted = sorted(set(pins) - listed_names)
    missing = sorted(listed_names - set(pins))
    verdict(not unlisted and not missing, f"{len(listed_names)} ports listed, {len(pins)} signal pins in the DEF"
            + (f"; not in the DEF: {' '.join(missing[:5])}" if missing else "")
            + (f"; not listed: {' '.join(unlisted[:5])}" if unlisted else ""))
    for edge in EDGES:
        wrong_edge = [name for name in listed[edge] if name in pins and name not in in_def[edge]]
        verdict(not wrong_edge, f"{edge}: the listed ports are on the {edge} edge {' '.join(wrong_edge[:5])}".rstrip())
        sequence = [name for name in in_def[edge] if name in listed[edge]]
        expected = [name for name in listed[edge] if name in in_def[edge]]
        swapped = [f"{have} at {index + 1} where {want} belongs"
                   for index, (have, want) in enumerate(zip(sequence, expected)) if have != want]
        verdict(not swapped, f"{edge}: DEF order equals the file order" + (f": {'; '.join(swapped[:4])}" if swapped else ""))

    faults = specification_faults(in_def)
    for fault in faults:
        print(f"MISS pin_order DEF {fault}")
    verdict(not faults, f"{arguments.def_file} gives the specification's order")

    # pitch and layer on each edge
    for edge in EDGES:
        if len(placed[edge]) < 2:
            verdict(False, f"{edge}: fewer than two pins")
            continue
        steps = [round(b[0] - a[0], 4) for a, b in zip(placed[edge], placed[edge][1:])]
        layers = sorted({layer for _, _, layer in placed[edge]})
        print(f"FIGURE pin_pitch_um_{edge} {min(steps):.3f} {max(steps):.3f}")
        mean = (placed[edge][-1][0] - placed[edge][0][0]) / len(steps)
        print(f"{edge}: {len(placed[edge])} pins on {', '.join(layers)}, pitch {min(steps):.3f} to {max(steps):.3f} um "
              f"(mean {mean:.3f}), from {placed[edge][0][0]:.3f} to {placed[edge][-1][0]:.3f} um")
        verdict(layers == [LAYERS[edge]], f"{edge}: pins on {LAYERS[edge]}")
        if edge == "south":
            # spread evenly over the core width: steps differ by at most one track of the pin layer
            verdict(max(steps) - min(steps) <= 0.048 + 1e-6, f"south: pitch even within one track (0.048 um)")
        else:
            verdict(max(steps) <= SIDE_PITCH_MAX_UM + 1e-6, f"{edge}: pins at most {SIDE_PITCH_MAX_UM} um apart")

    print(f"pin order: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
