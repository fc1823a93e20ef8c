#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_tools as tools

SECTION = re.compile(r'g_section\[(\d+)\]')


def sections_reached(design, start):
    """Shaper sections whose registers or clock gates the cell's outputs reach through combinational logic."""
    reached = set()
    seen = {start}
    queue = [start]
    while queue:
        name = queue.pop()
        cell = design.cells[name]
        for pin, bits in cell['conn'].items():
            if cell['dir'][pin] != 'output':
                continue
            for bit in bits:
                for load, _, _ in design.loads.get(bit, []):
                    if not load or load in seen:
                        continue
                    if design.combinational(load):
                        seen.add(load)
                        queue.append(load)
                        continue
                    match = SECTION.search(load)
                    reached.add('section %s' % match.group(1) if match else 'other logic')
    return reached or {'no register'}


def label(design, name):
    return ' and '.join(sorted(sections_reached(design, name)))


def main():
    parser = argparse.ArgumentParser(description='Cells added and removed by a patch, by the shaper section they feed.')
    parser.add_argument('base', help='base netlist (yosys JSON)')
    parser.add_argument('patched', help='patched netlist (yosys JSON)')
    parser.add_argument('--prefix', default='eco_', help='start of the names of new cells')
    args = parser.parse_args()
    liberty = tools.parse_liberty()
    base = tools.Design(args.base, liberty)
    patched = tools.Design(args.patched, liberty)

    added = collections.Counter(label(patched, name) for name in patched.cells if name.startswith(args.prefix))
    removed = collections.Counter(label(base, name) for name in base.cells if name not in patched.cells)
    for group in sorted(set(added) | set(removed)):
        print('patch by section: %s, %d cells added, %d removed' % (group, added[group], removed[group]))
    print('patch by section: %d cells added, %d removed in all' % (sum(added.values()), sum(removed.values())))


if __name__ == '__main__':
    main()
