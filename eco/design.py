import json
import sys

design_file, source = sys.argv[1:3]
runs = sys.argv[3:]
with open(design_file) as handle:
    design = json.load(handle)


def moved(path):
    return f"{source}/{path}" if path.split("/")[0] in ("rtl", "tb", "model") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["bench"]["plusargs"] += [f"+test={run}" for run in runs]
json.dump(design, sys.stdout, indent=2)
print()
