import json
import os
import sys

path, key = sys.argv[1], sys.argv[2]
root = os.path.dirname(os.path.abspath(path))
with open(path) as handle:
    design = json.load(handle)
print(" ".join(os.path.join(root, name) for name in design.get(key) or []))
