#!/usr/bin/env bash
# Copies the files that one or more patches name into a folder, applies the patches there in order,
# and prints the folder: patched_copy.sh PATCH... FOLDER
# The folder is rewritten only where a file's content changes, so that stages hashed on it stay.
set -eu
folder=${!#}
patches=("${@:1:$#-1}")
[ ${#patches[@]} -gt 0 ] || { echo "patched_copy: no patch given" >&2; exit 2; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for file in $(sed -n 's|^+++ b/||p' "${patches[@]}" | sort -u); do
  mkdir -p "$work/$(dirname "$file")"
  cp "$file" "$work/$file"
done
for patch_file in "${patches[@]}"; do
  patch -s -p1 -d "$work" < "$patch_file" >&2
done
mkdir -p "$folder"
rsync -rc --delete "$work/" "$folder/"
echo "$folder"
