import json
import sys

source, copy, runs = sys.argv[1:4]
extra_runs = [line.strip() for line in open(runs) if line.strip() and not line.startswith("#")]
design = json.load(open(source))


def patched(path):
    return f"{copy}/{path}" if path.startswith(("rtl/", "tb/", "model/", "tests/")) else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [patched(path) for path in design["bench"]["data"]]
design["bench"]["plusargs"] += [run for run in extra_runs if run not in design["bench"]["plusargs"]]
design["model"] = patched(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
