#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import Netlist, NetlistError, read_lef_directions

STANDARD = ("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")
# left out as sign-off's size count leaves them out
LEFT_OUT = ("BUF", "TIE", "TAPCELL", "FILLER", "DECAP")


def unit_of(name, wrapper, depth=1):
    name = name.lstrip("\\")
    if wrapper and name.startswith(wrapper + "."):
        name = name[len(wrapper) + 1:]
    parts = []
    for part in re.split(r"\.", name)[:-1]:
        part = part.split("[")[0]
        if not part.startswith(("u_", "g_")) or len(parts) == depth:
            break
        parts.append(part)
    return ".".join(parts) if parts else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--wrapper", default="", help="instance of the engine under a level's wrapper")
    parser.add_argument("--depth", type=int, default=1, help="levels of instance names that make a unit")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, read_lef_directions(arguments.lef))
    except (OSError, NetlistError) as error:
        print(f"cells by unit: cannot read the netlist: {error}")
        return 2

    fanout = {name: [] for name in netlist.instances}
    for net, drivers in netlist.drivers.items():
        loads = sorted({instance for instance, _ in netlist.loads.get(net, [])})
        for instance, _ in drivers:
            fanout[instance].extend(loads)

    # A register or macro belongs to the unit in its name. Flattening leaves logic cells unnamed, so each one is
    # counted with the unit of the first register or macro that its output reaches.
    owner = {}
    for name, (master, _) in netlist.instances.items():
        if master.startswith(SEQUENTIAL) or not master.endswith(STANDARD):
            owner[name] = unit_of(name, arguments.wrapper, arguments.depth)

    def owner_of(start):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in owner:
                stack.pop()
                continue
            pending = [load for load in fanout[name] if load not in owner]
            if pending:
                stack.extend(pending)
                continue
            named = [owner[load] for load in fanout[name] if owner[load] != "top"]
            owner[name] = named[0] if named else "top"
            stack.pop()
        return owner[start]

    cells = Counter()
    registers = Counter()
    slvt = Counter()
    for name, (master, _) in netlist.instances.items():
        if not master.endswith(STANDARD) or master.startswith(LEFT_OUT):
            continue
        unit = owner_of(name)
        cells[unit] += 1
        if master.startswith(SEQUENTIAL[:4]):
            registers[unit] += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt[unit] += 1
    if not cells:
        print("cells by unit: no logic cells found")
        return 2

    print(f"{'unit':32} {'cells':>8} {'registers':>10} {'SLVT':>8} {'SLVT %':>7}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:32} {count:8d} {registers[unit]:10d} {slvt[unit]:8d} {100.0 * slvt[unit] / count:7.1f}")
    total = sum(cells.values())
    print(f"{'total':32} {total:8d} {sum(registers.values()):10d} {sum(slvt.values()):8d} "
          f"{100.0 * sum(slvt.values()) / total:7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
