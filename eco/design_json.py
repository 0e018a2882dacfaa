"""Points a patched copy of design.json at the copied sources beside it (generator of that copy)."""
import json
import sys

path, source_dir = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(name):
    return f"{source_dir}/{name}" if name.startswith(("rtl/", "tb/")) else name


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
