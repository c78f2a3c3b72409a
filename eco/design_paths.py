# ============================================================================
# design_paths.py
# Design description of the patched copy from the project root
# ============================================================================

import json
import sys

source, prefix = sys.argv[1:3]

with open(source) as handle:
    design = json.load(handle)


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"]   = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"]   = [moved(path) for path in bench["inc"]]
bench["data"]  = [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])

json.dump(design, sys.stdout, indent=2)
print()
