#!/usr/bin/env bash
# Copies the files that a patch names into a folder, applies the patch there, and prints the folder.
# The folder is rewritten only where a file's content changes, so that stages hashed on it stay.
set -eu
patch_file=$1
folder=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for file in $(sed -n 's|^+++ b/||p' "$patch_file"); do
  mkdir -p "$work/$(dirname "$file")"
  cp "$file" "$work/$file"
done
patch -s -p1 -d "$work" < "$patch_file" >&2
mkdir -p "$folder"
rsync -rc --delete "$work/" "$folder/"
echo "$folder"
