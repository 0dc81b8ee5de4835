#!/usr/bin/env bash
# Copy the tree to a new folder and apply the RCS-gate ECO patches in it
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: eco/apply.sh DESTINATION" >&2
  exit 2
fi

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd -P)
destination=$(realpath -m "$1")

# A folder inside the tree would be copied into itself, and patches that are already in place
# would be taken as rejects, so the copy goes to a new or empty folder outside the tree, or under
# build/, which the copy leaves out.
case "$destination/" in
  "$root"/build/*)
    ;;
  "$root"/*)
    echo "apply.sh: $destination lies inside the tree" >&2
    exit 1
    ;;
esac
if [ -e "$destination" ] && [ -n "$(ls -A "$destination")" ]; then
  echo "apply.sh: $destination is not empty" >&2
  exit 1
fi
mkdir -p "$destination"

# tree without build outputs and git data
rsync -a --exclude /build --exclude /.git "$root"/ "$destination"/

# patch order, with the bench patches once they exist
patches=(model.patch test_model.patch rtl.patch)
for optional in tb.patch gen_cases.patch; do
  if [ -f "$root/eco/$optional" ]; then
    patches+=("$optional")
  fi
done

# Fuzz is refused, so a patch that no longer matches its file fails instead of landing elsewhere.
for name in "${patches[@]}"; do
  echo "apply.sh: $name"
  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d "$destination" < "$root/eco/$name"
done
