#!/usr/bin/env bash
# Each level to GDS, the sign-off command at each level, then the project's own checks, for a part:
#   base       the base revision (make signoff-base)
#   fastclear  the fast-clear revision (make signoff-fastclear)
#   eco        the APB reset ECO on the released fast-clear top (make signoff-eco)
#   released   these three (make signoff-released)
#   mend       the register block mend on each of the three released tops (make signoff-mend)
#   1125       speed grade 1125, with the released fast-clear layouts it is compared with (make signoff-1125)
#   all        every part, one after the other (make signoff)
# A release records a run of each part from clean checkouts of one commit, each under five hours
# on 15 cores.
set -u
cd "$(dirname "$0")/.."
part=${1:-all}
case "$part" in
  base|fastclear|eco|released|mend|1125|all) ;;
  *) echo "signoff_all: unknown part $part (base, fastclear, eco, released, mend, 1125 or all)"; exit 2 ;;
esac
out=build/signoff-$part

# Threads of each top's sign-off run. The fast-clear tops' RTL proof and mutant survivor proof
# overlap at any thread count, and with the command's own process they reach 41 GB at two threads,
# 51 GB at four and 60 GB at eight. The DRC deck (271 windows at the top) runs as many windows at a
# time as there are threads: the ECO's top took 3,929 s at eight threads, the fast-clear top 7,785 s
# at four with the base part beside it, so these three run at eight with nothing beside them at their peak and need a swap file
# of at least 16 GB on a 47 GB machine (runs/memory.rst). The base top, without those proofs, took
# 3,334 s at eight threads against 6,487 s at four, and the machine stayed under 38 GB.
TOP_JOBS=${TOP_JOBS:-8}
FASTCLEAR_TOP_JOBS=${FASTCLEAR_TOP_JOBS:-8}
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
    tail -n 5 "$out/$name.log" | sed 's/^/      /'
  fi
}

# Each revision in its own build folder: the base in build, the fast-clear revision in build/fastclear
revision() {
  if [ "$1" = base ]; then echo "VARIANT=base BUILD=build"; else echo "VARIANT=$1 BUILD=build/$1"; fi
}
config() {
  if [ "$1" = base ]; then echo "-D variant=base -D build=build"; else echo "-D variant=$1 -D build=build/$1"; fi
}

# A configuration's first run records its figures in runs/signoff.csv, which is then committed;
# later runs are compared with them. RECORD=1 records every configuration, after a change that
# moves the figures of a layout that was recorded before.
record() {
  if [ "${RECORD:-0}" = 1 ] || ! grep -q "^$1," runs/signoff.csv; then
    echo --record
  fi
}

own_checks() {
  local variant=$1
  step $variant-slice-floorplan make $(revision $variant) ctc_slice-check
  step $variant-top-floorplan make $(revision $variant) ctc_top-check
  step $variant-slice-scan make $(revision $variant) ctc_slice-scan-check SCAN_STAGE=final
  step $variant-top-scan make $(revision $variant) ctc_top-scan-check SCAN_STAGE=final
  step $variant-slice-clocks make $(revision $variant) ctc_slice-clock_report
  step $variant-top-clocks make $(revision $variant) ctc_top-clock_report
  step $variant-flat-timing make $(revision $variant) flat-timing
  step $variant-reset make $(revision $variant) reset-check
}

# The APB reset ECO's checks on its own layout, and its bench run on the released and patched RTL
eco_checks() {
  step eco-top-floorplan make eco-floorplan-check
  step eco-top-scan make eco-scan-check
  step eco-flat-timing make eco-flat-timing
  step eco-reset make eco-reset-check
  step eco-abstract-check make eco-abstract-check
  step eco-bench make eco-bench
  step eco-bench-released make eco-bench-released
}

# BASE REVISION
base() {
  step base-slice-gds make $(revision base) ctc_slice-gds
  step base-slice-views make $(revision base) ctc_slice-abstract
  step base-top-gds make $(revision base) ctc_top-gds
  # The top's levels check reads the slice's own finished run on the same GDS, and its power
  # adds the slice's, so the slice is signed off first (runs/release12.rst)
  base_slice_signoff
  step base-top-signoff signoff run signoff/ctc_top.toml $(config base) $(record ctc_top-base) -j $TOP_JOBS
  own_checks base
  step flat-timing-bad-input make flat-timing-bad-input
}

# Each slice's sign-off, which every top built on it needs first; run once in a part
base_slice_signed=0
base_slice_signoff() {
  if [ $base_slice_signed = 0 ]; then
    step base-slice-signoff signoff run signoff/ctc_slice.toml $(config base) $(record ctc_slice-base) -j 6
    base_slice_signed=1
  fi
}

fastclear_slice_signed=0
fastclear_slice_signoff() {
  if [ $fastclear_slice_signed = 0 ]; then
    step fastclear-slice-signoff signoff run signoff/ctc_slice.toml $(config fastclear) $(record ctc_slice-fastclear) -j 6
    fastclear_slice_signed=1
  fi
}

# FAST-CLEAR REVISION
# The fast-clear top takes its west pins from the base's top floorplan, and the abstract check
# compares both revisions, so the base's layouts are built here too when they are missing
fastclear() {
  step base-layout make $(revision base) ctc_top-gds
  step fastclear-slice-gds make $(revision fastclear) ctc_slice-gds
  step fastclear-slice-views make $(revision fastclear) ctc_slice-abstract
  step fastclear-top-gds make $(revision fastclear) ctc_top-gds
  fastclear_slice_signoff
  step fastclear-top-signoff signoff run signoff/ctc_top.toml $(config fastclear) $(record ctc_top-fastclear) -j $FASTCLEAR_TOP_JOBS
  own_checks fastclear
  step abstract-check make abstract-check
  step abstract-check-bad-input make abstract-check-bad-input
}

# APB RESET ECO
# Built from the released fast-clear top, which make builds first when it is missing. Its slices
# are the fast-clear slice, whose own run the top's levels check needs.
eco() {
  step eco-gds make eco-gds
  fastclear_slice_signoff
  step eco-top-signoff signoff run signoff/ctc_top_eco.toml $(record ctc_top-eco) -j $FASTCLEAR_TOP_JOBS
  eco_checks
}

# REGISTER BLOCK MEND
# Built from each released top, which make builds first when it is missing, on that top's slice
mend() {
  for top in base fastclear eco; do
    step mend-$top-gds make mend-gds-$top
  done
  base_slice_signoff
  fastclear_slice_signoff
  for top in base fastclear eco; do
    step mend-$top-top-signoff signoff run signoff/ctc_top_${top}_regs.toml $(record ctc_top-${top}_regs) -j $FASTCLEAR_TOP_JOBS
  done
  for top in base fastclear eco; do
    step mend-$top-top-floorplan make mend-floorplan-check-$top
    step mend-$top-top-scan make mend-scan-check-$top
    step mend-$top-flat-timing make mend-flat-timing-$top
    step mend-$top-reset make mend-reset-check-$top
    step mend-$top-abstract-check make mend-abstract-check-$top
    step mend-$top-bench make mend-bench-$top
    step mend-$top-bench-released make mend-bench-released-$top
  done
}

# SPEED GRADE 1125
# The grade's layouts at 888 ps (the released fast-clear layouts first, which the grade's frozen
# tables and abstract check compare with), its two sign-off runs one after the other, and its own checks
grade() {
  step released-fastclear-layout make grade-released
  step 1125-slice-gds make GRADE=1125 ctc_slice-gds
  step 1125-slice-views make GRADE=1125 ctc_slice-abstract
  step 1125-top-gds make GRADE=1125 ctc_top-gds
  step 1125-frozen make GRADE=1125 grade-frozen
  step 1125-slice-signoff signoff run signoff/ctc_slice_1125.toml $(record ctc_slice-1125) -j 6
  step 1125-top-signoff signoff run signoff/ctc_top_1125.toml $(record ctc_top-1125) -j $FASTCLEAR_TOP_JOBS
  step 1125-slice-floorplan make GRADE=1125 ctc_slice-check
  step 1125-top-floorplan make GRADE=1125 ctc_top-check
  step 1125-slice-scan make GRADE=1125 ctc_slice-scan-check SCAN_STAGE=final
  step 1125-top-scan make GRADE=1125 ctc_top-scan-check SCAN_STAGE=final
  step 1125-slice-clocks make GRADE=1125 ctc_slice-clock_report
  step 1125-top-clocks make GRADE=1125 ctc_top-clock_report
  step 1125-flat-timing make GRADE=1125 flat-timing
  step 1125-reset make GRADE=1125 reset-check
  step 1125-abstract-check make GRADE=1125 grade-abstract-check
}

case "$part" in
  base) base ;;
  fastclear) fastclear ;;
  eco) eco ;;
  released) base; fastclear; eco ;;
  mend) mend ;;
  1125) grade ;;
  all) base; fastclear; eco; mend; grade ;;
esac
grep -h '^SIGNOFF' "$out"/*-signoff.log

passed=$(cat "$out"/*.verdict | grep -c '^PASS')
failed=$(cat "$out"/*.verdict | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
