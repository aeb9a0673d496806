#!/usr/bin/env python3
# RTL file list from design.json

import glob
import json
import os
import sys

root = sys.argv[1]
with open(os.path.join(root, "design.json")) as handle:
    design = json.load(handle)

files = []
for pattern in design["files"]:
    for path in sorted(glob.glob(os.path.join(root, pattern))):
        if path not in files:
            files.append(path)
print(" ".join(files))
