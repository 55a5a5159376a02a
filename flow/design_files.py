#!/usr/bin/env python3
"""Print the RTL file list of design.json as absolute paths."""

import json
import os
import sys

path = sys.argv[1]
root = os.path.dirname(os.path.abspath(path))
with open(path) as handle:
    design = json.load(handle)
print(" ".join(os.path.join(root, name) for name in design["files"]))
