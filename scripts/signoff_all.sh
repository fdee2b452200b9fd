#!/usr/bin/env bash
# Both revisions, each level to GDS, the sign-off command at each level, then the project's own checks.
set -u
cd "$(dirname "$0")/.."
out=build/signoff-all
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    tail -n 5 "$out/$name.log" | sed 's/^/      /'
  fi
}

# Each revision in its own build folder: the base in build, the fast-clear revision in build/fastclear
for variant in base fastclear; do
  build=build
  [ "$variant" = base ] || build=build/$variant
  revision=(VARIANT=$variant BUILD=$build)
  config=(-D variant=$variant -D build=$build)

  # LAYOUT
  step $variant-slice-gds make "${revision[@]}" ctc_slice-gds
  step $variant-slice-views make "${revision[@]}" ctc_slice-abstract
  step $variant-top-gds make "${revision[@]}" ctc_top-gds

  # SIGN-OFF
  # OPEN (every miss on the pending list) exits 0 and counts here as run; the verdict line says which
  step $variant-slice-signoff signoff run signoff/ctc_slice.toml "${config[@]}"
  step $variant-top-signoff signoff run signoff/ctc_top.toml "${config[@]}"
  grep -h '^SIGNOFF' "$out"/$variant-*-signoff.log

  # OWN CHECKS
  step $variant-slice-floorplan make "${revision[@]}" ctc_slice-check
  step $variant-top-floorplan make "${revision[@]}" ctc_top-check
  step $variant-slice-scan make "${revision[@]}" ctc_slice-scan-check SCAN_STAGE=final
  step $variant-top-scan make "${revision[@]}" ctc_top-scan-check SCAN_STAGE=final
  step $variant-slice-clocks make "${revision[@]}" ctc_slice-clock_report
  step $variant-top-clocks make "${revision[@]}" ctc_top-clock_report
  step $variant-flat-timing make "${revision[@]}" flat-timing
  step $variant-reset make "${revision[@]}" reset-check
done
step flat-timing-bad-input make flat-timing-bad-input

# The fast-clear revision keeps the base's slice outline, pins and placement at the top
step abstract-check make abstract-check
step abstract-check-bad-input make abstract-check-bad-input

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
