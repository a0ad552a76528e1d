#!/usr/bin/env python3
"""Builds a hint stage for the proof of the metal-only change's reference netlist.

hybrid_stage.py BASE.v CHANGED.v OUT.v REGISTER...

BASE.v and CHANGED.v are the same inner stage of two syntheses: release 1.2's RTL and the patched RTL. OUT.v is
BASE.v with the named registers, and the bit-level logic that feeds their inputs, taken from CHANGED.v, as the
reference netlist takes them. A register is named as the stage writes it (an escaped name, a space and a bit index)
or as the RTL names it (u_dac_out.dac_data[0]). The logic is followed back through bit assignments to registers and
inputs, each of which must exist in BASE.v; any other driver stops the script. The checker believes nothing in a hint, so the stage guides the search alone.
"""
import re
import sys

OPERAND = re.compile(r"\\\S+ (?:\[\d+\])?|\d+'[hb][0-9a-fA-F]+|[A-Za-z_][\w$]*(?:\[\d+\])?")
REGISTER = re.compile(r"^  \\\$(dff|dffe)\s.*\)\s(\S+)\s+\((.*)\);\s*$")
PIN = re.compile(r"\.([A-Z]+)\((.*?)\)(?=,\.|$)")
CONSTANT = re.compile(r"^\d+'")


def name_of(text):
    """One spelling for a net: an escaped name keeps one space before its index, or ends with one."""
    text = text.strip()
    if '.' in text and not text.startswith('\\'):
        # a register named as the RTL names it, such as u_dac_out.dac_data[0]
        text = '\\' + re.sub(r'\[(\d+)\]$', r' [\1]', text)
    match = re.match(r"^(\\\S+)\s*(\[\d+\])?$", text)
    if match:
        return match.group(1) + ' ' + (match.group(2) or '')
    return text


def read(path):
    lines = open(path).read().split('\n')
    drivers, registers, inputs, declared = {}, {}, set(), set()
    for index, line in enumerate(lines):
        if line.startswith('assign '):
            left, right = line[len('assign '):].rstrip(';').split('=', 1)
            drivers[name_of(left)] = right
            continue
        match = re.match(r"^  input (?:\[(\d+):(\d+)\] )?(\w+);", line)
        if match:
            if match.group(1):
                inputs.update('%s[%d]' % (match.group(3), bit)
                              for bit in range(int(match.group(2)), int(match.group(1)) + 1))
            else:
                inputs.add(match.group(3))
            continue
        match = re.match(r"^  wire (?:\[\d+:\d+\] )?(\\\S+|\w+) ?;", line)
        if match:
            declared.add(match.group(1))
            continue
        match = REGISTER.match(line)
        if match:
            pins = {pin: name_of(value) for pin, value in PIN.findall(match.group(3))}
            registers[pins['Q']] = (index, match.group(2), pins)
    return lines, drivers, registers, inputs, declared


def main(base_path, changed_path, out_path, names):
    base_lines, _, base_registers, base_inputs, base_declared = read(base_path)
    lines, drivers, registers, inputs, _ = read(changed_path)
    wanted = [name_of(name) for name in names]
    new_name = {}
    assigns = []

    def follow(net):
        if net in new_name or CONSTANT.match(net):
            return
        if net in registers or net in inputs:
            if net not in base_registers and net not in base_inputs and net not in wanted:
                sys.exit('hybrid_stage: %s is a register or input of the changed stage alone' % net)
            return
        if net not in drivers:
            sys.exit('hybrid_stage: %s has no bit assignment in the changed stage' % net)
        new_name[net] = '\\h$%d ' % len(new_name)
        for operand in OPERAND.findall(drivers[net]):
            follow(name_of(operand))
        assigns.append(net)

    def renamed(text):
        return OPERAND.sub(lambda m: new_name.get(name_of(m.group(0)), m.group(0)), text)

    for name in wanted:
        if name not in registers:
            sys.exit('hybrid_stage: no register %s in the changed stage' % name)
        for pin, net in registers[name][2].items():
            if pin not in ('Q', 'CLK'):
                follow(net)

    dropped, cells = set(), []
    for name in wanted:
        index, instance, pins = registers[name]
        if name in base_registers:
            dropped.add(base_registers[name][0])
            clock = base_registers[name][2]['CLK']
        else:
            partners = [other for other in wanted
                        if other in base_registers and registers[other][2]['CLK'] == pins['CLK']]
            if not partners:
                sys.exit('hybrid_stage: no clock in the base stage for the new register %s' % name)
            clock = base_registers[partners[0]][2]['CLK']
        line = lines[index]
        start = line.index(' (.', line.index(' %s ' % instance))
        head = line[:start].replace(' %s' % instance, ' \\h$r%d ' % len(cells), 1)
        body = re.sub(r"\.CLK\((.*?)\)(?=,\.)", lambda m: '.CLK(%s)' % clock, line[start:], count=1)
        body = re.sub(r"\.(D|EN)\((.*?)\)(?=,\.|\);)",
                      lambda m: '.%s(%s)' % (m.group(1), new_name.get(name_of(m.group(2)), m.group(2))), body)
        cells.append(head + body)

    wires = ['  wire %s;' % net for net in new_name.values()]
    for name in wanted:
        if name not in base_registers and name.split(' ')[0] not in base_declared:
            wires.append('  wire %s;' % name)
    out, placed = [], False
    for index, line in enumerate(base_lines):
        if not placed and not re.match(r"^(/\*|module|  (input|output|wire) |\s*$)", line):
            out.extend(wires)
            placed = True
        if index in dropped:
            continue
        if line.startswith('endmodule'):
            out.extend('assign %s=%s;' % (new_name[net], renamed(drivers[net])) for net in assigns)
            out.extend(cells)
        out.append(line)
    open(out_path, 'w').write('\n'.join(out))
    print('hybrid_stage: %s: %d registers (%d replaced, %d added), %d bits of logic'
          % (out_path, len(wanted), len(dropped), len(wanted) - len(dropped), len(new_name)))


if __name__ == '__main__':
    if len(sys.argv) < 5:
        sys.exit('usage: hybrid_stage.py BASE.v CHANGED.v OUT.v REGISTER...')
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
