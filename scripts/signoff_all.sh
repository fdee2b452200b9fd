#!/usr/bin/env bash
# Both levels to GDS, the sign-off command at each level, then the project's own checks.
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

# LAYOUT
step slice-gds make ctc_slice-gds
step slice-views make ctc_slice-abstract
step top-gds make ctc_top-gds

# SIGN-OFF
# OPEN (every miss on the pending list) exits 0 and counts here as run; the verdict line says which
step slice-signoff signoff run signoff/ctc_slice.toml
step top-signoff signoff run signoff/ctc_top.toml
grep -h '^SIGNOFF' "$out"/*-signoff.log

# OWN CHECKS
step slice-floorplan make ctc_slice-check
step top-floorplan make ctc_top-check
step slice-scan make ctc_slice-scan-check SCAN_STAGE=final
step top-scan make ctc_top-scan-check SCAN_STAGE=final
step slice-clocks make ctc_slice-clock_report
step top-clocks make ctc_top-clock_report
step flat-timing make flat-timing
step flat-timing-bad-input make flat-timing-bad-input
step reset make reset-check

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
