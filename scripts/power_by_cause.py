#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

from netlist import Netlist, NetlistError, read_lef_directions

FLOPS = ("SDF", "DFF")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL")
GATES = ("ICG",)
BUFFERS = ("BUF", "INV", "HB", "CKINV")
BINS = [(0.01, "<1%"), (0.10, "1-10%"), (0.50, "10-50%"), (math.inf, ">50%")]
ENABLES = {"clk": ("ce_in", "ce"), "rclk": ("ren_in", "ren"), "wclk": ("wen_in", "wen")}
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]


class RunError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise RunError(f"missing file {path}")
    return path


def milli(watts):
    return watts * 1e3


def mw(watts):
    return f"{abs(watts) * 1e3:.3f}" if round(watts * 1e3, 3) == 0 else f"{watts * 1e3:.3f}"


def table(title, header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    for index, row in enumerate(cells):
        print("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    print()


# report and instances

def read_report(run):
    report = json.load(open(need(os.path.join(run, "report.json"))))
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise RunError(f"report.json has no {', '.join(missing)}")
    return report


def read_instances(run, figures):
    path = need(os.path.join(run, "power", "instances.tsv"))
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path, newline="") as source:
        reader = csv.reader(source, delimiter="\t")
        if next(reader, None) != header:
            raise RunError(f"{path}: header is not {' '.join(header)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise RunError(f"{path}:{number}: {len(row)} fields, not {len(header)}")
            try:
                instances[row[0]] = (row[1], *map(float, row[2:]))
            except ValueError:
                raise RunError(f"{path}:{number}: unparsed power figure")
    if not instances:
        raise RunError(f"{path}: no instance")

    # a cut file still parses, so it is held to the run's own totals
    for column, name in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"], 1):
        total = milli(sum(values[column] for values in instances.values()))
        if abs(total - figures[name]) > 0.001 * figures[name] + 1e-6:
            raise RunError(f"{path}: {name.replace('_mw', '')} sums to {total:.3f} mW, report.json gives "
                           f"{figures[name]:.3f} mW")
    return instances


# activity

def activity_file(run):
    script = open(need(os.path.join(run, "power", "power.tcl"))).read()
    found = re.search(r'^set ::so::annotate "([^"]+)"', script, re.M)
    if not found:
        raise RunError("power.tcl names no activity file (::so::annotate)")
    named = found.group(1)
    if not named.endswith(".tcl"):
        raise RunError(f"power.tcl reads {named}; only the per-pin Tcl activity table is read here")
    here = re.search(r'^set ::so::here "([^"]+)"', script, re.M)
    if not here:
        raise RunError("power.tcl names no folder of its own (::so::here)")

    # the run folder may have moved since, so the file is taken at its place within it
    return need(os.path.join(run, os.path.relpath(named, os.path.dirname(here.group(1)))))


def read_activity(path):
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applied = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("set "):
                found = entry.match(line.rstrip("\n"))
                if not found:
                    raise RunError(f"{path}:{number}: unparsed activity line")
                try:
                    activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)),
                                                                         float(found.group(3)))
                except ValueError:
                    raise RunError(f"{path}:{number}: unparsed activity figure")
            elif line.startswith("foreach {objects setter}"):
                applied = True
                break
            else:
                raise RunError(f"{path}:{number}: unparsed activity line")
    if not applied:
        raise RunError(f"{path}: ends before the loop that applies the activity (cut short?)")
    if not activity:
        raise RunError(f"{path}: no pin activity")
    return activity


def read_cycles(run):
    path = need(os.path.join(run, "activity", "run.log"))
    cycles = {}
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[:2] == ["SIGNOFF", "clock"]:
            cycles[words[2]] = (float(words[3]), int(words[4]))
    if not cycles:
        raise RunError(f"{path}: no 'SIGNOFF clock' line")
    return cycles


def pin_activity(activity, name):
    if name not in activity:
        raise RunError(f"no activity for pin {name}")
    return activity[name]


# macro liberty

def read_macro_libraries(run):
    folder = os.path.join(run, "power")
    libraries = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lib"):
            continue
        path = os.path.join(folder, name)
        text = re.sub(r"\\\n", " ", open(path).read())
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if not unit:
            raise RunError(f"{path}: no capacitive_load_unit")
        joule = float(unit.group(1)) * {"pf": 1e-12, "ff": 1e-15}[unit.group(2).lower()]
        cell = None
        pins = {}
        stack = []
        for line in text.splitlines():
            line = line.strip()
            group = re.match(r"(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{", line)
            if group:
                stack.append((group.group(1), group.group(2).strip('"')))
                if group.group(1) == "cell":
                    cell = stack[-1][1]
                elif group.group(1) in ("pin", "bus"):
                    pins[stack[-1][1]] = {"clock": False, "energy": [], "related": set()}
                continue
            if line.startswith("}"):
                if stack:
                    stack.pop()
                continue
            pin = next((name for kind, name in reversed(stack) if kind in ("pin", "bus")), None)
            if pin is None:
                continue
            if re.match(r"clock\s*:\s*true", line):
                pins[pin]["clock"] = True
            related = re.match(r'related_pin\s*:\s*"?(\w+)"?', line)
            if related:
                pins[pin]["related"].add(related.group(1))
            values = re.match(r'values\s*\(\s*"([^"]*)"\s*\)', line)
            if values and stack and stack[-1][0] in ("rise_power", "fall_power") and stack[-2][0] == "internal_power":
                pins[pin]["energy"].append([float(value) * joule for value in values.group(1).split(",")])
        if cell is None:
            raise RunError(f"{path}: no cell")
        clocks = {}
        for pin, values in pins.items():
            if not values["clock"]:
                continue
            energies = [energy for table in values["energy"] for energy in table]
            if len(values["energy"]) != 2 or max(energies) != min(energies):
                raise RunError(f"{path}: clock pin {pin} has no flat rise and fall energy")
            enable = [name for name in ENABLES.get(pin, ()) if name in pins and pin in pins[name]["related"]]
            clocks[pin] = (energies[0], enable[0] if enable else None)
        if not clocks:
            raise RunError(f"{path}: no clock pin with internal power")
        libraries[cell] = clocks
    if not libraries:
        raise RunError(f"{folder}: no macro Liberty")
    return libraries


# netlist and clock tree

def read_netlist(run):
    script = open(need(os.path.join(run, "layout", "export.tcl"))).read()
    found = re.search(r"set ::so::lefs \[list (.*)\]", script)
    if not found:
        raise RunError("export.tcl names no LEF")
    lefs = [need(path) for path in re.findall(r'"([^"]+)"', found.group(1))]
    try:
        return Netlist(need(os.path.join(run, "layout", "final.v")), read_lef_directions(lefs))
    except NetlistError as error:
        raise RunError(f"final.v: {error}")


def trace_clock(netlist, port, macros):
    net = next((net for net, ports in netlist.port_nets.items() if port in ports), None)
    if net is None:
        raise RunError(f"no net on clock port {port}")
    outputs = defaultdict(list)
    for driven, drivers in netlist.drivers.items():
        for instance, _ in drivers:
            outputs[instance].append(driven)
    cells = {}
    sinks = {}
    stray = []
    front = [(net, 1, None)]
    while front:
        net, depth, gate = front.pop()
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.master(instance)
            if master.startswith(SEQUENTIAL) or master in macros:
                if pin in ("CLK", "clk", "rclk", "wclk"):
                    sinks[(instance, pin)] = gate
                else:
                    stray.append(f"{instance}/{pin}")
                continue
            if master.startswith(GATES) and pin != "CLK":
                stray.append(f"{instance}/{pin}")
                continue
            if instance in cells:
                continue
            cells[instance] = (depth, gate)
            inner = instance if master.startswith(GATES) else gate
            front.extend((driven, depth + 1, inner) for driven in outputs[instance])
    if stray:
        raise RunError(f"clock {port} reaches data pins: {', '.join(stray[:5])}")
    return cells, sinks


def unit_of(name, wrapper, depth=1):
    if wrapper and name.startswith(wrapper + "."):
        name = name[len(wrapper) + 1:]
    parts = re.split(r"\.(?![^\[]*\])", name)
    if not parts[0].startswith("u_"):
        return "other"
    if depth == 2 and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "." + parts[1]
    return parts[0]


def short(name, wrapper):
    if wrapper and name.startswith(wrapper + "."):
        name = name[len(wrapper) + 1:]
    return name.replace(".u_macro", "")


def bank_of(name, wrapper):
    if wrapper and name.startswith(wrapper + "."):
        name = name[len(wrapper) + 1:]
    name = name.split("$", 1)[0]
    head, _, last = name.rpartition(".")
    last = re.sub(r"\[\d+\]", "", last)
    return f"{head}.{last}" if head else last


def kind_of(name):
    cell = name.rsplit("$", 1)[-1]
    if "DFFE" in cell or "DFFCE" in cell:
        return "enable"
    return "plain" if "DFF" in cell else "?"


def share_bin(share):
    return next(label for limit, label in BINS if share < limit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run folder, build/signoff/NAME")
    parser.add_argument("--wrapper", default="", help="instance of the engine under a level's wrapper")
    parser.add_argument("--banks", type=int, default=25, help="register banks listed")
    arguments = parser.parse_args()
    run = arguments.run
    wrapper = arguments.wrapper

    report = read_report(run)
    figures = report["figures"]
    instances = read_instances(run, figures)
    activity_path = activity_file(run)
    activity = read_activity(activity_path)
    cycles = read_cycles(run)
    libraries = read_macro_libraries(run)
    netlist = read_netlist(run)
    seconds = figures["workload_ns"] * 1e-9

    missing = [name for name, (master, _) in netlist.instances.items() if name not in instances]
    if missing:
        raise RunError(f"{len(missing)} instances of final.v are not in instances.tsv, such as {missing[0]}")
    unannotated = os.path.join(run, "power", "unannotated.txt")
    left = sum(1 for line in open(need(unannotated)) if line.strip())

    def power(name):
        return instances[name][4]

    # clocks
    domains = {}
    for clock, (period, count) in sorted(cycles.items()):
        rate, _ = pin_activity(activity, clock)
        seen = rate * seconds / 2
        if abs(seen - count) > 0.001 * count + 1:
            raise RunError(f"clock {clock}: {seen:.0f} cycles in the activity, run.log gives {count}")
        domains[clock] = (period, count)
    tree_cells = {}
    clock_of = {}
    gate_of = {}
    for clock in domains:
        cells, sinks = trace_clock(netlist, clock, libraries)
        for instance, (depth, gate) in cells.items():
            tree_cells.setdefault(instance, (clock, depth, gate))
        for (instance, pin), gate in sinks.items():
            clock_of[(instance, pin)] = clock
            gate_of[(instance, pin)] = gate
    if not clock_of:
        raise RunError("no clock pin reached from the clocks of run.log")

    macro_total = sum(values[4] for values in instances.values() if values[0] in libraries)
    cell_total = sum(values[4] for values in instances.values())
    fixed = figures["power_mw"] - milli(cell_total)

    print(f"run {report.get('name')} ({report.get('top')}), verdict {report.get('verdict')}")
    print(f"activity {activity_path}: {len(activity)} pins and ports, {left} unannotated pins, "
          f"workload {figures['workload_ns']:.1f} ns")
    print("clock cycles of the workload: " + ", ".join(f"{clock} {count} at {period} ns"
                                                     for clock, (period, count) in domains.items()))
    print()

    # split
    total = figures["power_mw"]
    rows = [[name.replace("_power_mw", ""), f"{figures[name]:.2f}", f"{100 * figures[name] / total:.1f}"]
            for name in FIGURES[1:4]]
    rows.append(["fixed macro figures", f"{fixed:.2f}", f"{100 * fixed / total:.1f}"])
    rows.append(["power_mw", f"{total:.2f}", "100.0"])
    table("Power at the workload by kind (report.json; fixed macro figures are power_mw less the sum of "
          "instances.tsv)", ["kind", "mW", "%"], rows)
    rows = [[name.replace("_power_mw", ""), f"{figures[name]:.2f}", f"{100 * figures[name] / total:.1f}"]
            for name in FIGURES[4:8]]
    rows.append(["power_mw", f"{total:.2f}", "100.0"])
    table("Power at the workload by group (report.json; macro includes the fixed figures)",
          ["group", "mW", "%"], rows)

    # units, with unnamed logic counted to the unit of the first register or macro that it feeds
    fanout = defaultdict(set)
    for net, drivers in netlist.drivers.items():
        loads = {instance for instance, _ in netlist.loads.get(net, [])}
        for instance, _ in drivers:
            fanout[instance] |= loads
    owner = {}
    for name, (master, _) in netlist.instances.items():
        if name in tree_cells:
            owner[name] = "clock tree"
        elif master.startswith(SEQUENTIAL) or master in libraries or unit_of(name, wrapper) != "other":
            owner[name] = unit_of(name, wrapper, 2)

    def owner_of(start):
        stack = [start]
        visiting = set()
        while stack:
            name = stack[-1]
            if name in owner:
                stack.pop()
                continue
            pending = [load for load in fanout[name] if load not in owner and load not in visiting]
            if pending and name not in visiting:
                visiting.add(name)
                stack.extend(pending)
                continue
            named = Counter(owner[load] for load in fanout[name]
                            if owner.get(load) not in (None, "other", "clock tree"))
            owner[name] = min(named, key=lambda unit: (-named[unit], unit)) if named else "other"
            stack.pop()
        return owner[start]

    named_power = Counter()
    fed_power = Counter()
    named_cells = Counter()
    for name, values in instances.items():
        if name in tree_cells:
            unit = "clock tree"
        elif unit_of(name, wrapper) != "other" or name not in netlist.instances:
            unit = unit_of(name, wrapper, 2)
        else:
            fed_power[owner_of(name)] += values[4]
            continue
        named_power[unit] += values[4]
        named_cells[unit] += 1

    def unit_rows(groups):
        rows = []
        for unit, keys in groups.items():
            named = sum(named_power[key] for key in keys)
            fed = sum(fed_power[key] for key in keys)
            rows.append([unit, sum(named_cells[key] for key in keys), f"{milli(named):.3f}", f"{milli(fed):.3f}",
                         f"{milli(named + fed):.3f}"])
        return sorted(rows, key=lambda row: (-float(row[4]), row[0]))

    heads = defaultdict(list)
    for key in set(named_power) | set(fed_power):
        heads[key.split(".")[0]].append(key)
    rows = unit_rows(heads)
    rows.append(["fixed macro figures", "", "", "", f"{fixed:.3f}"])
    rows.append(["total", sum(named_cells.values()), f"{milli(sum(named_power.values())):.3f}",
                 f"{milli(sum(fed_power.values())):.3f}", f"{milli(cell_total) + fixed:.3f}"])
    table("Power by unit (mW): cells named in the unit, and unnamed cells counted to the unit of the register or "
          "macro that most of their loads lead to; other holds fill, tap and port cells",
          ["unit", "named cells", "named", "unnamed fed", "total"], rows)
    inner = {key: [key] for keys in heads.values() if len(keys) > 1 for key in keys}
    if inner:
        table("Power by sub-unit (mW), for units that have them; the unit's own row holds its cells outside "
              "the sub-units", ["sub-unit", "named cells", "named", "unnamed fed", "total"], unit_rows(inner))

    # leaf clock power apportioned to the pins that each leaf drives
    leaf_sinks = defaultdict(list)
    for (instance, pin) in clock_of:
        net = netlist.pin(instance, pin)
        drivers = netlist.drivers.get(net, [])
        if drivers:
            leaf_sinks[drivers[0][0]].append((instance, pin))
    leaf_share = {}
    for leaf, pins in leaf_sinks.items():
        if leaf in instances:
            for key in pins:
                leaf_share[key] = power(leaf) / len(pins)

    # registers: load share from the toggles of QN against the edges at CLK
    flops = []
    for name, (master, pins) in netlist.instances.items():
        if not master.startswith(FLOPS):
            continue
        if (name, "CLK") not in clock_of:
            raise RunError(f"register {name} is on no clock of the run")
        output = "QN" if "QN" in pins else "Q"
        clock_rate, _ = pin_activity(activity, f"{name}.CLK")
        output_rate, _ = pin_activity(activity, f"{name}.{output}")
        clock = clock_of[(name, "CLK")]
        run_cycles = domains[clock][1]
        edges = clock_rate * seconds / 2
        toggles = output_rate * seconds
        flops.append({"name": name, "master": master, "clock": clock, "clock_rate": clock_rate, "edges": edges,
                      "run_cycles": run_cycles, "load": toggles / edges if edges else 0.0, "power": power(name),
                      "internal": instances[name][1], "leaf": leaf_share.get((name, "CLK"), 0.0)})
    if not flops:
        raise RunError("no register in final.v")

    # clock-edge energy of each register cell, from registers whose output never moved
    energy = {}
    rows = []
    for master in sorted({flop["master"] for flop in flops}):
        running = [flop for flop in flops if flop["master"] == master and flop["clock_rate"] > 0]
        still = [flop["internal"] / flop["clock_rate"] for flop in running if flop["load"] == 0]
        if still:
            energy[master] = statistics.median(still)
            basis = f"median of {len(still)} still registers"
        elif running:
            energy[master] = min(flop["internal"] / flop["clock_rate"] for flop in running)
            basis = f"least of {len(running)} registers (a bound)"
        else:
            raise RunError(f"no register of {master} sees a clock edge")
        rows.append([master, sum(1 for flop in flops if flop["master"] == master),
                     f"{2e15 * energy[master]:.3f}", basis])
    table("Clock-edge energy of the register cells (internal power with a still output, per clock cycle)",
          ["cell", "registers", "fJ/cycle", "from"], rows)
    for flop in flops:
        flop["edge_power"] = energy[flop["master"]] * flop["clock_rate"]

    groups = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for flop in flops:
        cell = groups[unit_of(flop["name"], wrapper, 2)][share_bin(flop["load"])]
        cell[0] += 1
        cell[1] += flop["power"]
    rows = []
    for unit in sorted(groups, key=lambda unit: (-sum(cell[1] for cell in groups[unit].values()), unit)):
        row = [unit]
        for _, label in BINS:
            count, watts = groups[unit].get(label, [0, 0.0])
            row.append(f"{count} / {milli(watts):.3f}" if count else "")
        row.append(f"{sum(cell[0] for cell in groups[unit].values())} / "
                   f"{milli(sum(cell[1] for cell in groups[unit].values())):.3f}")
        rows.append(row)
    totals = ["total"]
    for _, label in BINS:
        selected = [flop for flop in flops if share_bin(flop["load"]) == label]
        totals.append(f"{len(selected)} / {milli(sum(flop['power'] for flop in selected)):.3f}")
    totals.append(f"{len(flops)} / {milli(sum(flop['power'] for flop in flops)):.3f}")
    rows.append(totals)
    table("Registers by share of their clock edges at which the output changes (flops / mW)",
          ["unit", *[label for _, label in BINS], "all"], rows)

    # register banks, ranked by what gating at their own load share would save
    sinks_per_leaf = defaultdict(list)
    for leaf, pins in leaf_sinks.items():
        if leaf in tree_cells:
            sinks_per_leaf[tree_cells[leaf][0]].append(len(pins))
    gate_energy = [instances[name][1] / pin_activity(activity, f"{name}.CLK")[0]
                   for name in netlist.instances if netlist.master(name).startswith(GATES)
                   and pin_activity(activity, f"{name}.CLK")[0] > 0]
    gate_energy = max(gate_energy) if gate_energy else 0.0
    banks = defaultdict(list)
    for flop in flops:
        banks[bank_of(flop["name"], wrapper)].append(flop)
    rows = []
    for bank, members in banks.items():
        clock = members[0]["clock"]
        busiest = max(flop["load"] for flop in members)
        mean = statistics.mean(flop["load"] for flop in members)
        # a word of random data changes about half its bits at each load
        enabled = min(1.0, max(busiest, 2 * mean))
        clocked = sum(flop["edges"] for flop in members) / sum(flop["run_cycles"] for flop in members)
        edge = sum(flop["edge_power"] + flop["leaf"] for flop in members)
        leaf = sum(flop["leaf"] for flop in members) * (1 - enabled)
        leaf_size = statistics.mean(sinks_per_leaf[clock]) if sinks_per_leaf[clock] else 1
        gates = math.ceil(len(members) / leaf_size)
        rate = max(flop["clock_rate"] for flop in members)
        saving = max(0.0, edge * (1 - enabled) - gates * gate_energy * rate)
        row = [bank, len(members), kind_of(members[0]["name"]), clock, f"{100 * clocked:.1f}", f"{100 * mean:.2f}",
               f"{100 * busiest:.2f}", f"{100 * enabled:.1f}", f"{milli(sum(flop['power'] for flop in members)):.3f}",
               f"{milli(edge):.3f}", f"{milli(saving):.3f}"]
        rows.append((saving, leaf, bank, row))
    rows.sort(key=lambda row: (-row[0], row[2]))
    table(f"Register banks by the saving of leaf gates opened at their estimated enable share (first "
          f"{arguments.banks} of {len(rows)}; shares in % of the clock edges that reach the bank; mW)",
          ["bank", "flops", "kind", "clock", "clocked %", "mean load %", "max load %", "enable %", "power",
           "edge+leaf", "saving"], [row[3] for row in rows[:arguments.banks]])
    print(f"enable = the larger of the busiest bit's load share and twice the mean; saving = (clock-edge power of "
          f"the flops + their share of the leaf buffer) x (1 - enable), less one gate of {2e15 * gate_energy:.3f} "
          f"fJ/cycle for each leaf's worth of flops")
    print()
    summary = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for saving, leaf, bank, row in rows:
        if saving <= 0 or float(row[7]) >= 50:
            continue
        entry = summary[(unit_of(bank, "", 2), row[2])]
        for index, value in enumerate((1, row[1], float(row[8]) / 1e3, saving, leaf)):
            entry[index] += value
    small = [key for key, entry in summary.items() if entry[3] < 1e-5]
    if small:
        rest = summary[(f"others ({len(small)})", "")]
        for key in small:
            for index in range(5):
                rest[index] += summary[key][index]
            del summary[key]
    lines = [[unit, kind, entry[0], entry[1], mw(entry[2]), mw(entry[3] - entry[4]), mw(entry[4]), mw(entry[3])]
             for (unit, kind), entry in summary.items()]
    lines.sort(key=lambda line: (line[0].startswith("others"), -float(line[7]), line[0], line[1]))
    sums = [sum(entry[index] for entry in summary.values()) for index in range(5)]
    lines.append(["total", "", sums[0], sums[1], mw(sums[2]), mw(sums[3] - sums[4]), mw(sums[4]), mw(sums[3])])
    table("Register banks with an estimated enable share under 50%, by sub-unit and kind (enable: the synthesized "
          "register has a load enable; plain: it loads at every edge); saving at the flops and at the leaf "
          "buffers (mW)", ["sub-unit", "kind", "banks", "flops", "power", "at flops", "at leaves", "saving"], lines)

    # SRAM clock pins
    rows = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        if master not in libraries:
            continue
        clocks = libraries[master]
        pin_power = 0.0
        for pin, (joules, enable) in sorted(clocks.items()):
            if pin not in pins:
                raise RunError(f"{name} has no pin {pin}")
            rate, _ = pin_activity(activity, f"{name}.{pin}")
            clock = clock_of.get((name, pin))
            if clock is None:
                raise RunError(f"{name}/{pin} is on no clock of the run")
            period, run_cycles = domains[clock]
            watts = joules * rate
            pin_power += watts
            edges = rate * seconds / 2
            if enable:
                _, duty = pin_activity(activity, f"{name}.{enable}")
                accesses = duty * run_cycles
                access = f"{accesses:.0f}"
                run_share = f"{100 * accesses / run_cycles:.2f}"
                clocked_share = f"{100 * accesses / edges:.2f}" if edges else "-"
                saving = f"{milli(watts * max(0.0, 1 - accesses / edges)):.3f}" if edges else "0.000"
            else:
                access = run_share = clocked_share = saving = "not available"
            gate = gate_of[(name, pin)]
            rows.append([f"{short(name, wrapper)}/{pin}", master, clock,
                         unit_of(gate, wrapper, 2) if gate else "free", f"{milli(watts):.3f}", f"{edges:.0f}",
                         f"{enable or '-'}", access, run_share, clocked_share, saving])
        if pin_power > instances[name][1] * 1.001:
            raise RunError(f"{name}: clock pins at {pin_power:.3e} W exceed its internal power")
    table("SRAM clock pins: power charged (Liberty energy x edges of the workload) against accesses "
          "(cycles with the enable high)",
          ["macro pin", "master", "clock", "gated by", "mW", "edges", "enable", "accesses", "% of run",
           "% of edges", "saving if gated"], rows)
    print(f"macros in instances.tsv: {milli(macro_total):.3f} mW; fixed macro figures {fixed:.3f} mW")
    print()

    # clock tree by level
    rows = []
    total_tree = 0.0
    for clock in domains:
        members = [(name, depth, gate) for name, (domain, depth, gate) in tree_cells.items() if domain == clock]
        mux_depth = min((depth for name, depth, _ in members
                         if not netlist.master(name).startswith(BUFFERS + GATES)), default=0)
        levels = defaultdict(list)
        for name, depth, gate in members:
            master = netlist.master(name)
            where = f" behind {unit_of(gate, wrapper, 2)}" if gate else ""
            if master.startswith(GATES):
                level = (2, 0, f"clock gate {unit_of(name, wrapper, 2)}")
            elif mux_depth and depth < mux_depth:
                level = (0, 0, "root buffers, before the clock mux")
            elif depth == mux_depth:
                level = (1, 0, f"clock mux ({master.split('_')[0]})")
            elif name in leaf_sinks and all(netlist.master(sink) in libraries for sink, _ in leaf_sinks[name]):
                level = (4, 1, f"macro clock buffers{where}")
            elif name in leaf_sinks:
                level = (4, 0, f"leaf buffers{where}")
            else:
                level = (3, depth - mux_depth, f"tree, depth {depth - mux_depth}{where}")
            levels[level].append(name)
        for level in sorted(levels):
            names = levels[level]
            watts = sum(power(name) for name in names)
            total_tree += watts
            sink_count = sum(len(leaf_sinks.get(name, [])) for name in names)
            rows.append([clock, level[2], len(names), sink_count or "", f"{milli(watts):.3f}"])
    if not rows:
        raise RunError("no clock tree found")
    rows.append(["all", "", len(tree_cells), len(clock_of), f"{milli(total_tree):.3f}"])
    table(f"Clock tree by level (depth counted from the clock mux; report.json's clock group is "
          f"{figures['clock_power_mw']:.3f} mW)", ["clock", "level", "cells", "clock pins", "mW"], rows)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RunError, OSError, json.JSONDecodeError) as error:
        print(f"power by cause: {error}", file=sys.stderr)
        sys.exit(2)
