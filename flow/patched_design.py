#!/usr/bin/env python3
import json
import sys

# design description of a patched copy: RTL, bench and model from the copy in the folder
base, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(base))


def moved(path):
    return f"{folder}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
