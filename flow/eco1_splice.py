#!/usr/bin/env python3
"""Usage: eco1_splice.py EDIT.def ROUTED_HELD.def NETS.txt OUT.def [--start START.def]

Takes the wiring of the changed nets from the routing session, where every other net was held as special wiring,
into the edited layout, whose other nets keep their regular wiring as it was."""

import re
import sys


def net_statements(path):
    """The NETS section of a DEF: text before it, its statements by net name in order, and text after it."""
    before, after, statements = [], [], {}
    order = []
    part = before
    current = None
    with open(path) as stream:
        for line in stream:
            if part is before and re.match(r'^NETS \d+ ;', line):
                before.append(line)
                part = statements
                continue
            if part is statements:
                if line.startswith('END NETS'):
                    part = after
                    after.append(line)
                    continue
                if line.startswith('    - '):
                    current = line.split()[1]
                    if current in statements:
                        raise SystemExit('splice: net %s twice in %s' % (current, path))
                    statements[current] = []
                    order.append(current)
                if current is None:
                    raise SystemExit('splice: unread line in the NETS section of %s: %s' % (path, line.rstrip()))
                statements[current].append(line)
                continue
            part.append(line)
    if part is not after:
        raise SystemExit('splice: %s has no complete NETS section' % path)
    return before, statements, order, after


def pins(statement):
    """The connections of a net statement, ahead of its first '+'."""
    text = ' '.join(statement)
    head = text.split(' + ')[0]
    return sorted(re.findall(r'\( (\S+) (\S+) \)', head))


def layers(statement):
    """Metal and cut layers that a net's wiring draws on."""
    found = set()
    for line in statement:
        found.update(re.findall(r'\b(M\d)\b', line))
        for lower, upper in re.findall(r'\bVIA(\d)(\d)\b', line):
            found.update(['V' + lower, 'M' + lower, 'M' + upper])
    return found


def main():
    args = sys.argv[1:]
    start_path = None
    if len(args) == 6 and args[4] == '--start':
        start_path = args[5]
        args = args[:4]
    if len(args) != 4:
        sys.exit(__doc__)
    edit_path, routed_path, nets_path, out_path = args
    changed = [line.strip() for line in open(nets_path) if line.strip()]
    before, edited, order, after = net_statements(edit_path)
    _, routed, _, _ = net_statements(routed_path)

    for name in changed:
        if name not in edited or name not in routed:
            raise SystemExit('splice: changed net %s is missing from %s' % (name, edit_path if name not in edited
                                                                               else routed_path))
        if pins(edited[name]) != pins(routed[name]):
            raise SystemExit('splice: net %s has other pins in the routing session' % name)
        if not any('ROUTED' in line for line in routed[name]) and len(pins(routed[name])) > 1:
            raise SystemExit('splice: changed net %s has no wiring' % name)
        edited[name] = routed[name]

    with open(out_path, 'w') as out:
        out.writelines(before)
        for name in order:
            out.writelines(edited[name])
        out.writelines(after)
    print('splice: wiring of %d changed nets taken into %s' % (len(changed), out_path))

    # nets whose wiring differs from the start, and the layers of their old and new wiring
    if start_path:
        _, start, start_order, _ = net_statements(start_path)
        rerouted = [name for name in order if name in start and start[name] != edited[name]]
        added = [name for name in order if name not in start]
        removed = [name for name in start_order if name not in edited]
        drawn = set()
        for name in rerouted:
            drawn |= layers(start[name]) | layers(edited[name])
        for name in added:
            drawn |= layers(edited[name])
        outside = sorted(set(rerouted + added) - set(changed))
        if outside or removed:
            raise SystemExit('splice: nets outside the change differ from the start: %s' % ', '.join(outside + removed))
        print('splice: %d nets rerouted and %d added against the start' % (len(rerouted), len(added)))
        print('splice: layers drawn by the change: %s' % ' '.join(sorted(drawn, key=lambda l: (l[0], int(l[1:])))))


if __name__ == '__main__':
    main()
