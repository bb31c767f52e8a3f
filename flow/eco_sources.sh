#!/usr/bin/env bash
# Copy of the sources with the ECO's patches applied, and a design.json that names it
set -euo pipefail
out=$1
shift
rm -rf "$out.new"
mkdir -p "$out.new"
cp -r rtl tb model "$out.new"/

# The model's self-test reads the bench data from its own root.
mkdir -p "$out.new/tests"
cp -r tests/cases "$out.new/tests"/
for patch in "$@"; do
  patch -p1 -s --no-backup-if-mismatch -d "$out.new" < "$patch"
done

# The bench data, the plan and the flow settings stay the project's own.
python3 - "$out" > "$out.new/design.json" <<'PY'
import json
import sys

out = sys.argv[1]
design = json.load(open("design.json"))
moved = lambda path: f"{out}/{path}" if path.split("/")[0] in ("rtl", "tb", "model") else path
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
PY
rm -rf "$out"
mv "$out.new" "$out"
