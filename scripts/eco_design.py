#!/usr/bin/env python3
# ==============================================================
# eco_design.py    design file of a patched copy
# ==============================================================
"""Print the design file of a patched copy, with its sources in the copy.

usage: eco_design.py COPY/design.json COPY
"""

import json
import os
import sys

design_file, copy_dir = sys.argv[1:3]
design = json.load(open(design_file))


def moved(paths):
    result = []
    for path in paths:
        if not os.path.exists(os.path.join(copy_dir, path)):
            sys.exit(f"eco_design: {path} is not in {copy_dir}")
        result.append(os.path.join(copy_dir, path))
    return result


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])
if design.get("model"):
    design["model"] = moved([design["model"]])[0]
print(json.dumps(design, indent=2))
