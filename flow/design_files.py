#!/usr/bin/env python3
"""Print the RTL file list for synthesis: design.json's files, else the rtl/ glob."""
import glob
import json
import os
import sys

root = sys.argv[1] if len(sys.argv) > 1 else "."
design = os.path.join(root, "design.json")
if os.path.exists(design):
    with open(design) as handle:
        files = json.load(handle)["files"]
    files = [os.path.join(root, name) for name in files]
else:
    files = sorted(glob.glob(os.path.join(root, "rtl/gen/*.sv"))) + sorted(glob.glob(os.path.join(root, "rtl/*.sv")))
missing = [name for name in files if not os.path.exists(name)]
if missing or not files:
    sys.exit("design_files: missing RTL: " + (" ".join(missing) or "no files"))
print(" ".join(files))
