#!/usr/bin/env python3
"""Writes a DEF in which each listed net's collinear wire segments that meet end to end are given as one segment.

OpenROAD's extraction rebuilds a net's connections from its DEF paths, and it has left part of a connected net
unreached where two of the net's paths on one layer meet end to end at a via that lands where two rectangles of a
pin overlap. The same shapes written as one segment through the via are extracted whole. Only plain two-point
segments of one layer, without a width, an extension or a mask of their own, are joined; their end extensions are
half the default width either way, so the joined segment covers what the two did. The shapes of each net are
compared before and after, and the script fails if they differ. JOIN_FAULT=1 drops one joined segment from the
output, for the bad case of that comparison.
"""
import os
import re
import sys

from compare_nets import sections

SEGMENT = re.compile(r'^(\s*(?:\+ ROUTED|NEW) )(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*$')


def parse(line):
    """(prefix, layer, (x1, y1), (x2, y2)) of a plain two-point segment line, or None"""
    match = SEGMENT.match(line.rstrip('\n'))
    if not match:
        return None
    prefix, layer, x1, y1, x2, y2 = match.groups()
    start = (int(x1), int(y1))
    end = (start[0] if x2 == '*' else int(x2), start[1] if y2 == '*' else int(y2))
    if start == end or (start[0] != end[0] and start[1] != end[1]):
        return None
    return prefix, layer, start, end


def coverage(lines):
    """Each layer's centre lines as merged intervals, keyed by layer, axis and fixed coordinate"""
    spans = {}
    for line in lines:
        parsed = parse(line)
        if parsed:
            _, layer, (x1, y1), (x2, y2) = parsed
            key = (layer, 'v', x1) if x1 == x2 else (layer, 'h', y1)
            low, high = (min(y1, y2), max(y1, y2)) if x1 == x2 else (min(x1, x2), max(x1, x2))
            spans.setdefault(key, []).append((low, high))
    merged = {}
    for key, intervals in spans.items():
        intervals.sort()
        out = [list(intervals[0])]
        for low, high in intervals[1:]:
            if low <= out[-1][1]:
                out[-1][1] = max(out[-1][1], high)
            else:
                out.append([low, high])
        merged[key] = [tuple(interval) for interval in out]
    return merged


def others(lines):
    """Every line but the plain segments, as a sorted list"""
    return sorted(line.strip() for line in lines if not parse(line))


def join(text):
    """The net's text with collinear segments that meet end to end joined, the number of joins, and the joined
    segments' lines"""
    lines = text.splitlines(keepends=True)
    joins = 0
    joined = []
    while True:
        segments = [(index, parse(line)) for index, line in enumerate(lines) if parse(line)]
        pair = None
        for position, (first, a) in enumerate(segments):
            for second, b in segments[position + 1:]:
                if a[1] != b[1]:
                    continue
                vertical_a, vertical_b = a[2][0] == a[3][0], b[2][0] == b[3][0]
                if vertical_a != vertical_b or (vertical_a and a[2][0] != b[2][0]) or \
                        (not vertical_a and a[2][1] != b[2][1]):
                    continue
                shared = {a[2], a[3]} & {b[2], b[3]}
                if len(shared) != 1:
                    continue
                point = shared.pop()
                far_a = a[3] if a[2] == point else a[2]
                far_b = b[3] if b[2] == point else b[2]
                # The two must lie on either side of the shared point.
                if (far_a < point) == (far_b < point):
                    continue
                pair = (first, second, far_a, far_b)
                break
            if pair:
                break
        if not pair:
            return ''.join(lines), joins, [line for line in joined if line in lines]
        first, second, far_a, far_b = pair
        prefix, layer = parse(lines[first])[:2]
        low, high = sorted([far_a, far_b])
        ending = ' ;\n' if lines[first].rstrip().endswith(';') else '\n'
        lines[first] = '%s%s ( %d %d ) ( %s %s )%s' % (
            prefix, layer, low[0], low[1], '*' if high[0] == low[0] else high[0],
            '*' if high[1] == low[1] else high[1], ending)
        # The second line may open the net's routing (+ ROUTED) or end it (;), which the joined line takes over.
        dropped = lines.pop(second)
        if '+ ROUTED' in dropped:
            lines[first] = lines[first].replace('NEW ', '+ ROUTED ', 1)
        if dropped.rstrip().endswith(';') and not lines[first].rstrip().endswith(';'):
            lines[first] = lines[first].rstrip('\n') + ' ;\n'
        joined.append(lines[first])
        joins += 1


def main():
    in_path, nets_path, out_path = sys.argv[1:4]
    names = open(nets_path).read().split()
    _, nets = sections(in_path)
    joined = {}
    for name in names:
        if name not in nets:
            sys.exit('join: net %s is not in %s' % (name, in_path))
        text, joins, joined_lines = join(nets[name])
        if os.environ.get('JOIN_FAULT') == '1' and joined_lines:
            lines = text.splitlines(keepends=True)
            lines.remove(joined_lines[-1])
            text = ''.join(lines)
        before, after = nets[name].splitlines(), text.splitlines()
        if coverage(before) != coverage(after) or others(before) != others(after):
            sys.exit('FAIL join: the shapes of %s differ after the join' % name)
        joined[name] = (text, joins)
        print('join: %s: %d pairs of segments joined, shapes unchanged' % (name, joins))
    with open(in_path) as source, open(out_path, 'w') as out:
        in_nets = skipping = False
        for line in source:
            words = line.split()
            if not in_nets and words[:1] == ['NETS']:
                in_nets = True
            elif in_nets and words[:2] == ['END', 'NETS']:
                in_nets = skipping = False
            elif in_nets and words[:1] == ['-']:
                skipping = words[1] in joined
                if skipping:
                    out.write(joined[words[1]][0])
            if not skipping:
                out.write(line)


if __name__ == '__main__':
    main()
