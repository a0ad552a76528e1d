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


def unit_of(name, wrapper):
    name = name.lstrip("\\")
    if wrapper and name.startswith(wrapper + "."):
        name = name[len(wrapper) + 1:]
    first = re.split(r"[.\[]", name, maxsplit=1)[0]
    return first if first.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--wrapper", default="", help="instance of the engine under a level's wrapper")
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
            owner[name] = unit_of(name, arguments.wrapper)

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
    for name, (master, _) in netlist.instances.items():
        if not master.endswith(STANDARD) or master.startswith(LEFT_OUT):
            continue
        unit = owner_of(name)
        cells[unit] += 1
        if master.startswith(SEQUENTIAL[:4]):
            registers[unit] += 1
    if not cells:
        print("cells by unit: no logic cells found")
        return 2

    print(f"{'unit':24} {'cells':>8} {'registers':>10}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:24} {count:8d} {registers[unit]:10d}")
    print(f"{'total':24} {sum(cells.values()):8d} {sum(registers.values()):10d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
