#!/usr/bin/env python3
import json
import sys

source, tree, target = sys.argv[1:4]
design = json.load(open(source))

# RTL, bench and model come from the patched copy, and everything else stays where it is.
def moved(path):
    if path.split('/')[0] in ('rtl', 'tb', 'model'):
        return '%s/%s' % (tree, path)
    return path

design['files'] = [moved(path) for path in design['files']]
design['bench']['files'] = [moved(path) for path in design['bench']['files']]
design['model'] = moved(design['model'])
json.dump(design, open(target, 'w'), indent=2)
print('%s: design of the patched copy in %s' % (target, tree))
