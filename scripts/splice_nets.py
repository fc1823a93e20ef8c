#!/usr/bin/env python3
"""Writes the placed DEF with the wiring of the routed nets taken from the routing session's DEF."""
import sys

from compare_nets import sections


def main():
    placed_path, routed_path, nets_path, out_path = sys.argv[1:5]
    routed = set(open(nets_path).read().split())
    placed_parts, _ = sections(placed_path)
    routed_parts, routed_nets = sections(routed_path)

    # Routing may change wires only, so every other section of the two DEFs must agree.
    for name in sorted(set(placed_parts) | set(routed_parts)):
        if name not in ('HEADER', 'TAIL') and placed_parts.get(name) != routed_parts.get(name):
            sys.exit('splice: section %s of %s differs from the placed DEF' % (name, routed_path))
    lacking = sorted(routed - set(routed_nets))
    if lacking:
        sys.exit('splice: %d routed nets are not in %s, first %s' % (len(lacking), routed_path, lacking[0]))

    spliced = 0
    with open(placed_path) as placed, open(out_path, 'w') as out:
        in_nets = False
        skipping = False
        for line in placed:
            words = line.split()
            if not in_nets and words[:1] == ['NETS']:
                in_nets = True
            elif in_nets and words[:2] == ['END', 'NETS']:
                in_nets = False
                skipping = False
            elif in_nets and words[:1] == ['-']:
                skipping = words[1] in routed
                if skipping:
                    out.write(routed_nets[words[1]])
                    spliced += 1
            if not skipping:
                out.write(line)
    if spliced != len(routed):
        sys.exit('splice: %d of %d routed nets found in %s' % (spliced, len(routed), placed_path))
    print('splice: wiring of %d nets taken from %s into %s' % (spliced, routed_path, out_path))


if __name__ == '__main__':
    main()
