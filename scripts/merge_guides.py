#!/usr/bin/env python3
"""Merges global-route guide files net by net: a net in a later file replaces the same net of an earlier one."""
import sys


def read_guides(path):
    guides = {}
    order = []
    with open(path) as text:
        lines = text.read().split('\n')
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        if not name:
            index += 1
            continue
        if lines[index + 1].strip() != '(':
            sys.exit('merge_guides: %s line %d: no "(" after net %s' % (path, index + 2, name))
        end = lines.index(')', index + 2)
        if name not in guides:
            order.append(name)
        guides[name] = lines[index + 2:end]
        index = end + 1
    return guides, order


def main():
    out_path, paths = sys.argv[1], sys.argv[2:]
    merged, order = read_guides(paths[0])
    replaced = 0
    for path in paths[1:]:
        guides, names = read_guides(path)
        for name in names:
            if name in merged:
                replaced += 1
            else:
                order.append(name)
            merged[name] = guides[name]
    with open(out_path, 'w') as out:
        for name in order:
            out.write('%s\n(\n%s\n)\n' % (name, '\n'.join(merged[name])))
    print('guides: %d nets, %d taken from the routing passes in place of the start\'s' % (len(order), replaced))


if __name__ == '__main__':
    main()
