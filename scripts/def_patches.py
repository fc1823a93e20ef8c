#!/usr/bin/env python3
"""Lists the rectangle patches of every regular net in a DEF: net, layer and box in database units."""
import re
import sys

PATCH = re.compile(r'NEW (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)')


def main():
    net = None
    in_nets = False
    count = 0
    with open(sys.argv[1]) as text:
        for line in text:
            words = line.split()
            if words[:1] == ['NETS']:
                in_nets = True
                continue
            if words[:2] == ['END', 'NETS']:
                break
            if not in_nets:
                continue
            if words[:1] == ['-']:
                net = words[1]
            found = PATCH.search(line)
            if found:
                layer = found.group(1)
                x, y, dx1, dy1, dx2, dy2 = map(int, found.groups()[1:])
                print(net, layer, x + dx1, y + dy1, x + dx2, y + dy2)
                count += 1
            elif 'RECT' in line:
                sys.exit('def_patches: unread patch in %s: %s' % (sys.argv[1], line.strip()))
    if not in_nets:
        sys.exit('def_patches: %s has no NETS section' % sys.argv[1])
    print('def_patches: %d patches' % count, file=sys.stderr)


if __name__ == '__main__':
    main()
