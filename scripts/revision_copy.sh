#!/bin/bash
# Patched copy of the sources for a revision
set -euo pipefail

# revision_copy.sh FOLDER PATCH...
out=$1
shift
work=$(mktemp -d)
trap 'rm -rf $work' EXIT

cp -r rtl tb design.json $work/
for patch in "$@"; do
    patch -s -p1 -d $work --no-backup-if-mismatch -r - < $patch \
        || { echo "revision_copy: $patch does not apply"; exit 1; }
done

# The copy's design.json names the copy's files
python3 - $work/design.json $out <<'PY'
import json, sys
path, out = sys.argv[1], sys.argv[2]
design = json.load(open(path))
moved = lambda files: [f"{out}/{name}" if name.split("/")[0] in ("rtl", "tb") else name for name in files]
design["files"] = moved(design["files"])
design["bench"]["files"] = moved(design["bench"]["files"])
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PY

# Checksum sync, so only files whose content changed get new dates
mkdir -p $out
rsync -rc --delete $work/ $out/
