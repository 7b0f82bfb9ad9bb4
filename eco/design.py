import json
import sys

# the patched copy's description names its own sources, from the project's root
folder = sys.argv[1].rstrip("/")
path = f"{folder}/design.json"
design = json.load(open(path))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
