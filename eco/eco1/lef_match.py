# ----------------------------------------------------------------------------
# lef_match.py
# Abstract size and pins against the release's
# ----------------------------------------------------------------------------

import re
import sys


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"LEF FAIL {path} has no SIZE")
    pins = {}
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = block.group(2)
        shapes = re.findall(r"^\s*(LAYER \S+ ;|RECT .*?;|DIRECTION \S+ ;|USE \S+ ;)", body, re.M)
        pins[block.group(1)] = [" ".join(shape.split()) for shape in shapes]
    if not pins:
        sys.exit(f"LEF FAIL {path} has no pins")
    return size.groups(), pins


release_size, release_pins = read_abstract(sys.argv[1])
eco_size, eco_pins = read_abstract(sys.argv[2])

failures = []
if release_size != eco_size:
    failures.append(f"size {' x '.join(eco_size)} against {' x '.join(release_size)}")
for name in sorted(set(release_pins) | set(eco_pins)):
    if name not in eco_pins:
        failures.append(f"pin {name} missing")
    elif name not in release_pins:
        failures.append(f"pin {name} added")
    elif release_pins[name] != eco_pins[name]:
        failures.append(f"pin {name} differs in shape, layer, direction or use")

for failure in failures:
    print(f"LEF FAIL {failure}")
if failures:
    sys.exit(1)
print(f"LEF PASS size {' x '.join(eco_size)} um, {len(eco_pins)} pins equal to the release's")
