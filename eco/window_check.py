#!/usr/bin/env python3
import json
import re
import sys

# A sign-off configuration for the checks ahead of routing: the level's own, with only the bench runs whose
# plusargs hold the given text, so that the gate-level runs of the change come first.
config, run, design_out, config_out = sys.argv[1:5]
text = open(config).read()
match = re.search(r'^design = "([^"]+)"', text, re.M)
if not match:
    raise SystemExit('%s names no design' % config)
design = json.load(open(match.group(1)))
runs = [plusargs for plusargs in design['bench']['plusargs'] if run in plusargs]
if not runs:
    raise SystemExit('%s has no bench run with %s' % (match.group(1), run))
design['bench']['plusargs'] = runs
json.dump(design, open(design_out, 'w'), indent=2)
text = text.replace(match.group(0), 'design = "%s"' % design_out)

# The checks ahead of routing compare nothing with a start layout, which may not be built yet.
text = re.sub(r'^\[frozen\]\n(?:.+\n)*\n', '', text, flags=re.M)
open(config_out, 'w').write(text)
print('%s: %s with the runs %s' % (config_out, config, ', '.join(runs)))
