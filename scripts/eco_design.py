#!/usr/bin/env python3
import json
import sys

# The design file of a patched copy names the copy's files, from the project's root.
source, prefix, output = sys.argv[1:4]
design = json.load(open(f"{prefix}/{source}"))


def moved(paths):
    return [f"{prefix}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["model"] = f"{prefix}/{design['model']}"
with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
