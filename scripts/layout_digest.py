#!/usr/bin/env python3
"""Digest of a routed layout in DEF, by part, or a check of a layout against a committed digest.

    layout_digest.py LAYOUT.def > DIGEST
    layout_digest.py --check DIGEST LAYOUT.def
"""
import hashlib
import re
import sys

FILL = re.compile(r'^(FILLER|DECAP)')


def statements(lines):
    """The ';'-terminated statements of one section, whitespace collapsed."""
    text = ' '.join(lines)
    for statement in text.split(';'):
        statement = ' '.join(statement.split())
        if statement.startswith('- '):
            yield statement


def sections(path):
    parts = {}
    name = None
    body = []
    header = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if name is None and words[0] in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS', 'BLOCKAGES', 'VIAS',
                                             'NONDEFAULTRULES'):
                name = words[0]
                body = []
                continue
            if name is not None:
                if words[0] == 'END' and len(words) > 1 and words[1] == name:
                    parts[name] = body
                    name = None
                else:
                    body.append(line.strip())
                continue
            if words[0] in ('DIEAREA', 'ROW', 'TRACKS', 'GCELLGRID', 'UNITS'):
                header.append(' '.join(words))
    parts['HEADER'] = header
    return parts


def digest(path):
    parts = sections(path)
    for needed in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
        if needed not in parts:
            raise SystemExit('layout digest: %s has no %s section' % (path, needed))

    # cells and fill: name, master, status, place and orientation
    cells = []
    fill = []
    for statement in statements(parts['COMPONENTS']):
        words = statement.split()
        match = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)', statement)
        if match is None:
            raise SystemExit('layout digest: unplaced or unread component: %s' % statement[:120])
        entry = ' '.join([words[1], words[2]] + list(match.groups()))
        (fill if FILL.match(words[2]) else cells).append(entry)

    found = {
        'outline': parts['HEADER'],
        'cells': sorted(cells),
        'fill': sorted(fill),
        'pins': sorted(statements(parts['PINS'])),
        'blockages': list(statements(parts.get('BLOCKAGES', []))),
        'vias': sorted(statements(parts.get('VIAS', []))),
        'supply wiring': sorted(statements(parts['SPECIALNETS'])),
        'signal wiring': sorted(statements(parts['NETS'])),
    }
    result = []
    for name, entries in found.items():
        hashed = hashlib.sha256('\n'.join(entries).encode()).hexdigest()
        result.append((name, len(entries), hashed))
    return result


def write(path):
    print('# layout digest made by scripts/layout_digest.py: each part of the layout, its count and its sha256')
    for name, count, hashed in digest(path):
        print('%-14s %8d  %s' % (name.replace(' ', '_'), count, hashed))


def check(committed, path):
    expected = {}
    with open(committed) as stream:
        for line in stream:
            if not line.strip() or line.startswith('#'):
                continue
            words = line.split()
            if len(words) != 3:
                raise SystemExit('layout digest: unread line in %s: %s' % (committed, line.rstrip()))
            expected[words[0]] = (int(words[1]), words[2])
    differs = []
    for name, count, hashed in digest(path):
        key = name.replace(' ', '_')
        if key not in expected:
            raise SystemExit('layout digest: %s has no entry %s' % (committed, key))
        state = 'same' if expected[key] == (count, hashed) else 'DIFFERS'
        print('layout digest: %-14s %8d  %s' % (key, count, state))
        if state != 'same':
            differs.append(name)
        del expected[key]
    if expected:
        raise SystemExit('layout digest: %s has entries the layout lacks: %s' % (committed, ', '.join(expected)))
    if differs:
        print('FAIL layout digest: %s differs from %s in %s' % (path, committed, ', '.join(differs)))
        return 1
    print('PASS layout digest: %s equals %s' % (path, committed))
    return 0


if __name__ == '__main__':
    if len(sys.argv) == 4 and sys.argv[1] == '--check':
        sys.exit(check(sys.argv[2], sys.argv[3]))
    if len(sys.argv) == 2:
        write(sys.argv[1])
        sys.exit(0)
    raise SystemExit(__doc__)
