#!/usr/bin/env python3
"""Usage: eco1_netlist.py BASE.v CHANGED.v LIBERTY_DIR OUT.v REGISTER...

Builds the synthesized netlist of a functional change as a patch on the synthesis that the layout was made from. Each
listed register of CHANGED.v (a synthesis of the new RTL) brings its next-state logic, back to the registers, ports,
macros and other named cells, which both netlists share by name. A register that BASE.v lacks is added. Logic of
BASE.v that then drives nothing is removed. Every other cell stays as it was, so the result can be proved against the
layout register by register, and against the new RTL as a whole."""

import glob
import gzip
import re
import sys

ANONYMOUS = re.compile(r'^_\d+_$')


def output_pins(liberty_dir):
    """Output pin names of every cell of the kit's Liberty files."""
    outputs = {}
    for path in glob.glob(liberty_dir + '/*.lib*'):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            text = stream.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            start = match.end()
            end = text.find('\n  cell (', start)
            body = text[start:end if end > 0 else len(text)]
            pins = set()
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)', body[pin.end():pin.end() + 2000])
                if direction and direction.group(1) == 'output':
                    pins.add(pin.group(1))
            outputs[match.group(1)] = pins
    return outputs


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        first = re.search(r'\n  (\S+) (\\\S+ |\S+) \(\n', text)
        if first is None:
            raise SystemExit('netlist: no cell in %s' % path)
        self.header = text[:first.start() + 1]
        body = text[first.start() + 1:]
        end = body.rfind('endmodule')
        if end < 0:
            raise SystemExit('netlist: no endmodule in %s' % path)
        self.order = []
        self.cells = {}
        for match in re.finditer(r'  (\S+) (\\\S+ |\S+) \((.*?)\n  \);\n', body[:end], re.S):
            name = match.group(2).strip().lstrip('\\')
            pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3)))
            self.cells[name] = [match.group(1), pins]
            self.order.append(name)
        rest = re.sub(r'  (\S+) (\\\S+ |\S+) \((.*?)\n  \);\n', '', body[:end], flags=re.S)
        if rest.strip():
            raise SystemExit('netlist: unread text in %s: %s' % (path, rest.strip()[:200]))

    def connections(self):
        """Each net with the cell pins on it; a bus pin of a macro, given as a concatenation, counts for each net."""
        nets = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                for part in net.strip().strip('{}').split(','):
                    nets.setdefault(part.strip(), []).append((name, pin))
        return nets


def escaped(name):
    return name if re.match(r'^[A-Za-z_][A-Za-z0-9_]*$', name) else '\\' + name + ' '


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    base_path, changed_path, liberty_dir, out_path = sys.argv[1:5]
    registers = sys.argv[5:]
    outputs = output_pins(liberty_dir)
    base = Netlist(base_path)
    changed = Netlist(changed_path)

    def find(netlist, register):
        names = [name for name in netlist.cells if name == register or name.startswith(register + '$')]
        return names[0] if len(names) == 1 else None

    roots = {}
    for register in registers:
        name = find(changed, register)
        if name is None:
            raise SystemExit('netlist: %s is not one register of %s' % (register, changed_path))
        roots[register] = name

    def driver(netlist, nets, net):
        for name, pin in nets.get(net, []):
            cell = netlist.cells[name][0]
            if pin in outputs.get(cell, ()):
                return name
        return None

    changed_nets = changed.connections()
    new_registers = [roots[r] for r in registers if find(base, r) is None]
    cut = set(roots.values())

    # a net of the change maps to the base netlist through a named cell that both share, or stays a port or constant
    def shared_net(net):
        if net.startswith("1'") or not re.match(r'^_\d+_$', net) and driver(changed, changed_nets, net) is None:
            return net
        for name, pin in changed_nets.get(net, []):
            if ANONYMOUS.match(name) or name in new_registers or (name in cut and pin == 'D'):
                continue
            if name in base.cells and base.cells[name][0] == changed.cells[name][0]:
                if '{' in changed.cells[name][1][pin] or '{' in base.cells[name][1][pin]:
                    continue
                return base.cells[name][1][pin]
        return None

    # the next-state logic of each listed register, back to shared cells
    copied = []
    mapping = {}
    pending = [changed.cells[roots[r]][1]['D'] for r in registers]
    for name in new_registers:
        pending.extend(net for pin, net in changed.cells[name][1].items() if pin != 'D')
    while pending:
        net = pending.pop()
        if net in mapping:
            continue
        source = driver(changed, changed_nets, net)
        if source in new_registers:
            mapping[net] = 'eco_' + net.strip('_')
            continue
        if source is not None and ANONYMOUS.match(source):
            mapping[net] = 'eco_' + net.strip('_')
            copied.append(source)
            cell, pins = changed.cells[source]
            pending.extend(n for p, n in pins.items() if p not in outputs.get(cell, ()))
            continue
        target = shared_net(net)
        if target is None:
            raise SystemExit('netlist: %s of the change has no counterpart in %s' % (net, base_path))
        mapping[net] = target

    # the base netlist with the new logic, the changed registers' inputs and the new registers
    for name in dict.fromkeys(copied):
        cell, pins = changed.cells[name]
        new_name = 'eco_' + name.strip('_')
        base.cells[new_name] = [cell, {pin: mapping[net] for pin, net in pins.items()}]
        base.order.append(new_name)
    for register in registers:
        name = roots[register]
        cell, pins = changed.cells[name]
        if name in new_registers:
            base.cells[name] = [cell, {pin: mapping[net] for pin, net in pins.items()}]
            base.order.append(name)
        else:
            base_name = find(base, register)
            if base.cells[base_name][0] != cell:
                raise SystemExit('netlist: %s is a %s in the base, a %s in the change' % (register,
                                 base.cells[base_name][0], cell))
            base.cells[base_name][1]['D'] = mapping[pins['D']]

    # logic that drives nothing any more
    ports = set(re.findall(r'^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);', base.header, re.M))
    port_nets = set()
    for high, low, port in ports:
        if high:
            port_nets.update('%s[%d]' % (port, bit) for bit in range(int(low), int(high) + 1))
        else:
            port_nets.add(port)
    removed = 0
    while True:
        nets = base.connections()
        dead = []
        for name, (cell, pins) in base.cells.items():
            if not ANONYMOUS.match(name) or cell not in outputs:
                continue
            driven = [net for pin, net in pins.items() if pin in outputs[cell]]
            if driven and all(len(nets[net]) == 1 and net not in port_nets for net in driven):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            del base.cells[name]
        removed += len(dead)

    declared = set(re.findall(r'^\s*wire\s+(\S+);', base.header, re.M))
    new_wires = sorted(set(net for net in mapping.values() if net.startswith('eco_')) - declared)
    with open(out_path, 'w') as out:
        out.write(base.header)
        for net in new_wires:
            out.write('  wire %s;\n' % net)
        for name in base.order:
            if name not in base.cells:
                continue
            cell, pins = base.cells[name]
            out.write('  %s %s(\n' % (cell, escaped(name)))
            out.write(',\n'.join('    .%s(%s)' % (pin, net) for pin, net in pins.items()))
            out.write('\n  );\n')
        out.write('endmodule\n')
    print('netlist: %d registers changed, %d added, %d cells copied, %d removed, %d new nets' % (
        len(registers) - len(new_registers), len(new_registers), len(set(copied)), removed, len(new_wires)))


if __name__ == '__main__':
    main()
