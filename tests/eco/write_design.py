#!/usr/bin/env python3
# Design description of the ECO revision: design.json with the patched copy of the RTL, the bench define
# and the two directed backoff runs after the base bench's twelve. They stand in the design's own
# bench rather than in an [[extra_bench]], since the sign-off command leaves an extra bench out of a
# release run: there the bench, coverage and mutants of the ECO revision would not set BACKOFF at all.
import json
import sys

source, rtl_dir = sys.argv[1], sys.argv[2]
design = json.load(open(source))
design["files"] = [rtl_dir + path[len("rtl"):] if path.startswith("rtl/") else path for path in design["files"]]
design["bench"]["defines"] = design["bench"].get("defines", []) + ["SWR_BACKOFF_ECO"]
# backoff_edges (about a million cycles) stays out, to keep all runs under the bench's 40 s
design["bench"]["plusargs"] = design["bench"]["plusargs"] + ["+test=backoff", "+test=backoff_cap"]
json.dump(design, sys.stdout, indent=2)
print()
