#!/usr/bin/env python3
# Design description of the ECO revision: design.json with the patched copy of the RTL and the bench define
import json
import sys

source, rtl_dir = sys.argv[1], sys.argv[2]
design = json.load(open(source))
design["files"] = [rtl_dir + path[len("rtl"):] if path.startswith("rtl/") else path for path in design["files"]]
design["bench"]["defines"] = design["bench"].get("defines", []) + ["SWR_BACKOFF_ECO"]
json.dump(design, sys.stdout, indent=2)
print()
