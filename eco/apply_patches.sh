#!/bin/sh
# ============================================================================
# apply_patches.sh : patched copy of the sources for release 1.2
# ============================================================================
set -eu

# Run from the project's root. The design file of the copy names its sources
# by OUT_DIR as given, since sign-off reads them from the project's root.
out=${1:?usage: eco/apply_patches.sh OUT_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$out.new"
mkdir -p "$out.new"
for dir in rtl tb models doc designs constraints; do
  cp -r "$root/$dir" "$out.new/$dir"
done

for patch in "$root"/eco/patches/*.patch; do
  [ -e "$patch" ] || continue
  patch -p1 --quiet --batch --forward --no-backup-if-mismatch -d "$out.new" < "$patch" || {
    echo "apply_patches: $patch does not apply" >&2
    exit 1
  }
done

# Design files of the patched copy, their paths counted from the project's root
python3 - "$out" "$out.new/designs" <<'PYTHON'
import json, sys
prefix, folder = sys.argv[1].rstrip("/") + "/", sys.argv[2]
for name in ("cdeq_slice", "cdeq_pair"):
    design = json.load(open(f"{folder}/{name}.json"))
    design["files"] = [prefix + file for file in design["files"]]
    design["bench"]["files"] = [prefix + file for file in design["bench"]["files"]]
    design["spec"] = prefix + design["spec"]
    design["model"] = prefix + design["model"]
    with open(f"{folder}/{name}_eco.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
PYTHON

rm -rf "$out"
mv "$out.new" "$out"
echo "apply_patches: $(ls "$root"/eco/patches/*.patch 2>/dev/null | wc -l) patches applied in $out"
