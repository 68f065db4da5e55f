#!/usr/bin/env python3
"""Print the RTL file list of design.json, space separated."""
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
print(" ".join(design["files"]))
