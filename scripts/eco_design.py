#!/usr/bin/env python3
"""Writes the design description of a patched copy of the tree for sign-off.

Sign-off reads every path in a design description from the project's root, while the
copy's own description names its files from the copy's root. The copy's paths are
therefore prefixed with the copy's folder, and every bench run is pointed at the
copy's cases.
"""

import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
with open(source) as handle:
    design = json.load(handle)

for key in ("files", "inc"):
    design[key] = [f"{prefix}/{name}" for name in design.get(key) or []]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [f"{prefix}/{name}" for name in bench.get(key) or []]
bench["plusargs"] = [f"{args} +cases={prefix}/tests/cases" for args in bench["plusargs"]]
design["model"] = f"{prefix}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
