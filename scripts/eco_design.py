#!/usr/bin/env python3
"""Writes the design file of the patched copy: every path of the block's design file that the patches
can change is taken from the copy's folder."""
import json
import sys

source, copy, out = sys.argv[1:4]
design = json.load(open(source))
prefix = copy.rstrip('/') + '/'
design['files'] = [prefix + name for name in design['files']]
design['bench']['files'] = [prefix + name for name in design['bench']['files']]
design['bench']['data'] = [prefix + name for name in design['bench']['data']]
design['model'] = prefix + design['model']
with open(out, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
