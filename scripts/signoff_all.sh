#!/usr/bin/env bash
# Each level to GDS, the sign-off command at each level, then the project's own checks, for a part:
#   released  the base and fast-clear revisions and the APB reset ECO (make signoff-released)
#   1125      speed grade 1125, with the released fast-clear layouts it is compared with (make signoff-1125)
#   all       both, one after the other (make signoff)
# Each part runs in well under five hours on 15 cores; a release records a run of each part from
# clean checkouts of one commit.
set -u
cd "$(dirname "$0")/.."
part=${1:-all}
case "$part" in
  released|1125|all) ;;
  *) echo "signoff_all: unknown part $part (released, 1125 or all)"; exit 2 ;;
esac
out=build/signoff-$part

# Threads of each top's sign-off run, which runs with nothing beside it (runs/memory.rst)
TOP_JOBS=${TOP_JOBS:-4}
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

released() {
  # LAYOUT
  # One revision after the other, because the fast-clear top takes its west pins from the base's;
  # the ECO then patches the fast-clear top
  for variant in base fastclear; do
    step $variant-slice-gds make $(revision $variant) ctc_slice-gds
    step $variant-slice-views make $(revision $variant) ctc_slice-abstract
    step $variant-top-gds make $(revision $variant) ctc_top-gds
  done
  step eco-gds make eco-gds

  # SIGN-OFF
  # The two slices side by side, then one top at a time with nothing beside it, the ECO's first. A top's sign-off at
  # four threads runs its RTL proof (21 GB), its mutants' survivor proof (20 GB) and its routing
  # check (8 GB) together, with the command's own process (3 to 20 GB) beside them, which is most
  # of the machine's 47 GB (runs/memory.rst).
  # OPEN (every miss on the pending list) exits 0 and counts here as run; the verdict line says which.
  step base-slice-signoff signoff run signoff/ctc_slice.toml $(config base) $(record ctc_slice-base) -j 6 &
  step fastclear-slice-signoff signoff run signoff/ctc_slice.toml $(config fastclear) $(record ctc_slice-fastclear) -j 6 &
  wait
  step eco-top-signoff signoff run signoff/ctc_top_eco.toml $(record ctc_top-eco) -j $TOP_JOBS
  step base-top-signoff signoff run signoff/ctc_top.toml $(config base) $(record ctc_top-base) -j $TOP_JOBS
  step fastclear-top-signoff signoff run signoff/ctc_top.toml $(config fastclear) $(record ctc_top-fastclear) -j $TOP_JOBS

  # OWN CHECKS
  own_checks base &
  own_checks fastclear &
  wait
  eco_checks

  step flat-timing-bad-input make flat-timing-bad-input

  # The fast-clear revision keeps the base's slice outline, pins and slice placement, and top pins
  step abstract-check make abstract-check
  step abstract-check-bad-input make abstract-check-bad-input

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
  step 1125-top-signoff signoff run signoff/ctc_top_1125.toml $(record ctc_top-1125) -j $TOP_JOBS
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
  released) released ;;
  1125) grade ;;
  all) released; grade ;;
esac
grep -h '^SIGNOFF' "$out"/*-signoff.log

passed=$(cat "$out"/*.verdict | grep -c '^PASS')
failed=$(cat "$out"/*.verdict | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
