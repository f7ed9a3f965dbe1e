#!/usr/bin/env python3
"""Print one list of design.json (files by default), an entry a line."""
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
key = sys.argv[2] if len(sys.argv) > 2 else "files"
print("\n".join(design[key]))
