import glob
import json
import os
import sys

path = sys.argv[1]
key = sys.argv[2] if len(sys.argv) > 2 else "files"

# The RTL folder stands in for the file list until the design description exists.
if os.path.exists(path):
    with open(path) as handle:
        design = json.load(handle)
    names = design.get(key) or []
elif key == "files":
    names = sorted(glob.glob("rtl/*.sv"))
else:
    names = []

for name in names:
    print(name)
