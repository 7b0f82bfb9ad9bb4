import os
import re
import sys

# the patched layout's nets, with the wiring of the touched and released nets taken from the router's session
# the list of released nets exists only after a round that released some
patched_path, routed_path, out_path, lists = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

names = set()
for path in lists:
    if os.path.exists(path):
        names.update(line.strip() for line in open(path) if line.strip())
if not names:
    sys.exit("splice: no touched nets")

SECTION = re.compile(r"(\nNETS \d+ ;\n)(.*?)(\nEND NETS\n)", re.S)


def entries(text):
    found = {}
    for entry in re.finditer(r"^\s*- (\S+) .*?;$", text, re.S | re.M):
        found[entry.group(1)] = entry.group(0)
    return found


patched = open(patched_path).read()
routed_nets = entries(SECTION.search(open(routed_path).read()).group(2))
section = SECTION.search(patched)
missing = [name for name in names if name not in routed_nets]
if missing:
    sys.exit(f"splice: the router's layout lacks {', '.join(sorted(missing)[:5])}")

# a rule that only the router's session defines guided its wires and is not carried over
known_rules = set(re.findall(r"^\s*- (\S+)", re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", patched,
                                                       re.S).group(1), re.M))
for name, entry in routed_nets.items():
    for rule in re.findall(r" \+ NONDEFAULTRULE (\S+)", entry):
        if rule not in known_rules:
            routed_nets[name] = routed_nets[name].replace(f" + NONDEFAULTRULE {rule}", "")

spliced = 0


def replace(entry):
    global spliced
    name = entry.group(1)
    if name not in names:
        return entry.group(0)
    spliced += 1
    return routed_nets[name]


body = re.sub(r"^\s*- (\S+) .*?;$", replace, section.group(2), flags=re.S | re.M)
if spliced != len(names):
    sys.exit(f"splice: {spliced} of {len(names)} nets found in the patched layout")
open(out_path, "w").write(patched[:section.start(2)] + body + patched[section.end(2):])
print(f"splice: wiring of {spliced} nets taken from the router's session")
