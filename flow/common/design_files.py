#!/usr/bin/env python3
"""Print the RTL files of a design.json, leaving out any file named after it."""

import json
import sys

files = json.load(open(sys.argv[1]))["files"]
print(" ".join(name for name in files if name not in sys.argv[2:]))
