#!/usr/bin/env python3
"""Compares two DEFs of one layout, and fails where anything differs but the wiring of the listed nets."""
import sys


def sections(path):
    """Each DEF section as text, and the NETS section as one entry per net"""
    parts = {}
    nets = {}
    current = 'HEADER'
    entry = None
    with open(path) as text:
        for line in text:
            word = line.split(maxsplit=1)[0] if line.strip() else ''
            if current == 'NETS' and word == 'END' and line.split()[1:2] == ['NETS']:
                current = 'TAIL'
                continue
            if current != 'NETS' and word in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'BLOCKAGES', 'ROWS',
                                              'TRACKS', 'VIAS', 'NONDEFAULTRULES', 'GCELLGRID', 'REGIONS', 'GROUPS'):
                current = word
            if current == 'NETS':
                if word == '-':
                    entry = line.split()[1]
                    nets[entry] = [line]
                elif entry is not None:
                    nets[entry].append(line)
                continue
            parts.setdefault(current, []).append(line)
    return parts, {name: ''.join(lines) for name, lines in nets.items()}


def main():
    before_path, after_path, routed_path = sys.argv[1:4]
    routed = set(open(routed_path).read().split())
    before_parts, before_nets = sections(before_path)
    after_parts, after_nets = sections(after_path)
    if not before_nets or not after_nets:
        sys.exit('FAIL nets: no NETS section in %s' % (after_path if before_nets else before_path))
    misses = []
    for name in sorted(set(before_parts) | set(after_parts)):
        if name in ('HEADER', 'TAIL'):
            continue
        if before_parts.get(name) != after_parts.get(name):
            misses.append('section %s differs' % name)
    if set(before_nets) != set(after_nets):
        misses.append('the nets differ: %d only before, %d only after'
                      % (len(set(before_nets) - set(after_nets)), len(set(after_nets) - set(before_nets))))
    lacking = sorted(routed - set(after_nets))
    if lacking:
        misses.append('%d routed nets are not in the DEF, first %s' % (len(lacking), lacking[0]))
    changed = sorted(name for name in set(before_nets) & set(after_nets)
                     if name not in routed and before_nets[name] != after_nets[name])
    if changed:
        misses.append('%d held nets changed, first %s' % (len(changed), ', '.join(changed[:5])))
    unrouted = sorted(name for name in routed if name in after_nets and '+ ROUTED' not in after_nets[name])
    if unrouted:
        misses.append('%d routed nets have no wires, first %s' % (len(unrouted), unrouted[0]))
    if misses:
        print('FAIL nets: %s' % '; '.join(misses))
        sys.exit(1)
    print('PASS nets: %d nets held with their wires and every other section unchanged, %d nets routed'
          % (len(before_nets) - len(routed), len(routed)))


if __name__ == '__main__':
    main()
