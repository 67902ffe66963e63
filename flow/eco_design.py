#!/usr/bin/env python3
"""design.json of the patched copy: the same design, with its sources, bench and model taken from
the copy and its synthesis settings from the ECO's configuration."""

import json
import sys

source, root = sys.argv[1], sys.argv[2]
design = json.load(open(source))
design["files"] = [f"{root}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{root}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{root}/{design['model']}"
design["flow"]["config"] = "flow/lmx_top_eco.mk"
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
