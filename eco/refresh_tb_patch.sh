#!/bin/bash
# Rebuilds eco/tb.patch against tb/ as it stands, with fresh context. Run from the project's root.
set -euo pipefail

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/a" "$work/b"
cp -r tb "$work/a/"
cp -r tb "$work/b/"
(cd "$work/b" && patch -p1 --no-backup-if-mismatch --quiet) < eco/tb.patch

# the lines ahead of the first file stay as they are
sed -n '/^diff /q;p' eco/tb.patch > "$work/tb.patch"
status=0
(cd "$work" && diff -ruN a/tb b/tb) > "$work/body" || status=$?
if [ "$status" -gt 1 ]; then
  echo "error: diff failed" >&2
  exit 1
fi
sed -E 's/^((---|\+\+\+) [^\t]+)\t.*/\1/' "$work/body" >> "$work/tb.patch"
mv "$work/tb.patch" eco/tb.patch
