#!/usr/bin/env python3
"""Design description and file list of the patched RTL copy of the ECO.

    eco_design.py DESIGN_JSON SOURCE_DIR OUT_JSON OUT_FILE_LIST

The copy under SOURCE_DIR holds the same files as the project; the sign-off
reads them from there, by paths relative to the project's root.
"""
import json
import os
import sys

design_path, source, out_json, out_list = sys.argv[1:5]
root = os.path.dirname(os.path.abspath(design_path))
design = json.load(open(design_path))
files = []
for name in design["files"]:
    patched = os.path.join(os.path.abspath(source), name)
    if not os.path.isfile(patched):
        sys.exit(f"{patched} is missing from the patched copy")
    files.append(patched)
design["files"] = [os.path.relpath(path, root) for path in files]
with open(out_json, "w") as out:
    json.dump(design, out, indent=1)
    out.write("\n")
with open(out_list, "w") as out:
    out.write("".join(path + "\n" for path in files))
