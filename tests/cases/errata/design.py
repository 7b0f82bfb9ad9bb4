import json
import sys

# a release's patched copy with its bench runs replaced by the erratum runs, one per line of the run list
folder = sys.argv[1].rstrip("/")
path = f"{folder}/design.json"
design = json.load(open(path))
design["files"] = [f"{folder}/rtl/{name.rsplit('/', 1)[-1]}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/tb/{name.rsplit('/', 1)[-1]}" for name in design["bench"]["files"]]
runs = [line.split("\t")[1].strip() for line in open(sys.argv[2]) if line.strip() and not line.startswith("#")]
if len(runs) != 4:
    sys.exit(f"{sys.argv[2]} lists {len(runs)} runs, not 4")
design["bench"]["plusargs"] = runs
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
