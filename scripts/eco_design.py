# ==============================================================================
# eco_design.py: paths of the patched copy's design description
# ==============================================================================

import json
import os
import sys

source_dir, path = sys.argv[1:3]
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    copied = os.path.join(source_dir, name)
    if not os.path.exists(copied):
        sys.exit(f"eco_design: {name} has no copy in {source_dir}")
    return copied


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
