import json
import sys

source, copy = sys.argv[1], sys.argv[2]
extra_runs = sys.argv[3:]
design = json.load(open(source))


def patched(path):
    return f"{copy}/{path}" if path.startswith(("rtl/", "tb/", "model/", "tests/")) else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [patched(path) for path in design["bench"]["data"]]
design["bench"]["plusargs"] = design["bench"]["plusargs"] + extra_runs
design["model"] = patched(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
