#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sources.sh
# Patched copy of the release sources
# ----------------------------------------------------------------------------

set -euo pipefail

copy=$1
shift

rm -rf "$copy/rtl" "$copy/tb" "$copy/model" "$copy/tests" "$copy/design.json"
mkdir -p "$copy/tests"
cp -r rtl tb model "$copy/"
cp -r tests/cases "$copy/tests/"
cp design.json "$copy/design.json"

for patch_file in "$@"; do
  if ! patch -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -d "$copy" < "$patch_file"; then
    echo "ECO FAIL $patch_file no longer applies to the release sources"
    exit 1
  fi
done

# The signoff configuration reads design.json from the project's root, so
# the copy's paths are given from there.
python3 - "$copy" <<'PYTHON'
import json, sys
copy = sys.argv[1]
path = f"{copy}/design.json"
design = json.load(open(path))
moved = lambda name: f"{copy}/{name}" if name.startswith(("rtl/", "tb/", "model/", "tests/")) else name
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PYTHON
echo "ECO sources patched in $copy"
