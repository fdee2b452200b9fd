#!/usr/bin/env bash
# Landing checks, in five groups that run side by side; prints "N passed, N failed" last.
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" | tee "$out/$name.verdict"
  else
    echo "FAIL  $name ($((SECONDS - start)) s)" | tee "$out/$name.verdict"
    tail -n 15 "$out/$name.log" | sed 's/^/      /'
  fi
}

# A check's own test: the command must fail on the bad input
fails() {
  ! "$@"
}

# FUNCTION
# The sign-off command's lock, design, bench, coverage and mutant checks for each level
function_group() {
  step slice-function signoff run signoff/ctc_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/signoff-slice"
  step top-function signoff run signoff/ctc_top.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/signoff-top"
}

# The fast-clear revision's function checks, and sign-off's early checks on its synthesized netlists;
# the same for the APB reset ECO's patched top
fastclear_group() {
  local config=(-D variant=fastclear -D build=build/fastclear)
  step fastclear-slice-function signoff run signoff/ctc_slice.toml "${config[@]}" --only lock,design,bench,coverage,mutants -j 4 --out "$out/signoff-fastclear-slice"
  step fastclear-top-function signoff run signoff/ctc_top.toml "${config[@]}" --only lock,design,bench,coverage,mutants -j 4 --out "$out/signoff-fastclear-top"
  step fastclear-slice-synth make VARIANT=fastclear ctc_slice-synth
  step fastclear-slice-early signoff run signoff/ctc_slice.toml "${config[@]}" --early build/fastclear/ctc_slice/synth.v --out "$out/early-fastclear-slice"
  step fastclear-top-synth make VARIANT=fastclear ctc_top-synth
  step fastclear-top-early signoff run signoff/ctc_top.toml "${config[@]}" --early build/fastclear/ctc_top/synth.v --out "$out/early-fastclear-top"
  step eco-src make eco-src
  step eco-function signoff run signoff/ctc_top_eco.toml --only lock,design,bench -j 4 --out "$out/signoff-eco"
  step eco-synth make eco-synth
  step eco-early signoff run signoff/ctc_top_eco.toml --early build/eco/ctc_top/synth.v --out "$out/early-eco"
}

# REGISTER BLOCK MEND
# Each mended top's lock, design and bench checks on its patched copy, and the mend's bench runs
# failing on the RTL that the released top was built from
mend_group() {
  for top in base fastclear eco; do
    step mend-$top-src make mend-src-$top
    step mend-$top-function signoff run signoff/ctc_top_${top}_regs.toml --only lock,design,bench -j 2 --out "$out/signoff-mend-$top"
    step mend-$top-bench-released make mend-bench-released-$top
  done
}

# SPEED GRADE 1125
# The grade's lock, design and bench checks at 0.888 ns on its patched copy, and sign-off's early
# checks on its levels synthesized at 888 ps
grade_group() {
  step 1125-src make GRADE=1125 grade-src
  step 1125-slice-function signoff run signoff/ctc_slice_1125.toml --only lock,design,bench -j 2 --out "$out/signoff-1125-slice"
  step 1125-top-function signoff run signoff/ctc_top_1125.toml --only lock,design,bench -j 2 --out "$out/signoff-1125-top"
  step 1125-slice-synth make GRADE=1125 ctc_slice-synth
  step 1125-slice-early signoff run signoff/ctc_slice_1125.toml --early build/1125/ctc_slice/synth.v --out "$out/early-1125-slice"
  step 1125-top-synth make GRADE=1125 ctc_top-synth
  step 1125-top-early signoff run signoff/ctc_top_1125.toml --early build/1125/ctc_top/synth.v --out "$out/early-1125-top"
}

# LAYOUT
# The slice through placement, its equivalence with the RTL, the placed, scan and floorplan checks
# with their bad inputs, sign-off's early checks on both levels, and the four-state reset check
layout_group() {
  step slice-place make ctc_slice-place
  step slice-equivalence make ctc_slice-equivalence
  step slice-placed-check make ctc_slice-placed-check
  step slice-placed-check-bad-input fails make ctc_slice-placed-check CHECK_EDIT=tests/cases/ctc_slice_sram_overlap.tcl
  step slice-floorplan-check make ctc_slice-check
  step slice-floorplan-check-bad-input fails make ctc_slice-check CHECK_SETTINGS=tests/cases/ctc_slice_high_layers.tcl
  step slice-chain-balance-bad-input fails make ctc_slice-check CHECK_EDIT=tests/cases/scan_unbalance.tcl
  step slice-scan-check make ctc_slice-scan-check
  step slice-scan-check-bad-input make ctc_slice-scan-check-bad-input
  step slice-early signoff run signoff/ctc_slice.toml --early build/ctc_slice/place.def --out "$out/early-slice"
  step top-synth make ctc_top-synth
  step top-early signoff run signoff/ctc_top.toml --early build/ctc_top/synth.v --out "$out/early-top"
  step reset-check make reset-check
  step reset-check-bad-input fails make -C "$out/reset-copy" reset-check
}

# The reset check's bad input runs in a patched copy of the sources
mkdir -p "$out/reset-copy"
cp -r Makefile rtl tb tests tools flow model "$out/reset-copy/"
patch -s -d "$out/reset-copy" -p1 < tests/cases/reset_lost.patch

function_group > "$out/function.txt" 2>&1 &
fastclear_group > "$out/fastclear.txt" 2>&1 &
grade_group > "$out/grade.txt" 2>&1 &
mend_group > "$out/mend.txt" 2>&1 &
layout_group
wait
cat "$out/function.txt" "$out/fastclear.txt" "$out/grade.txt" "$out/mend.txt"

passed=$(cat "$out"/*.verdict | grep -c '^PASS')
failed=$(cat "$out"/*.verdict | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
