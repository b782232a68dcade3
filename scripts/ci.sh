#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : checks of every landing, with a pass and fail count
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
OUT=$BUILD/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# A check passes on exit status 0 only. A sign-off run that cannot read its
# configuration or fails an item that signoff/pending does not list exits
# non-zero.
check() {
  local name=$1
  shift
  echo "==== $name: $*"
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$OUT/$name.log"
    echo "ok   $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "$OUT/$name.log"
    echo "FAIL $name"
  fi
}

# ---------------------------------------------------------------- function
check lock           signoff lock
check function_top   signoff run signoff/amf_top.toml   --only lock,design,bench,mutants --out "$OUT/amf_top.function"
check function_slice signoff run signoff/amf_slice.toml --only lock,design,bench,mutants --out "$OUT/amf_slice.function"
check eco_source     make eco-source
check function_eco   signoff run signoff/amf_top_eco.toml --only lock,design,bench,mutants --out "$OUT/amf_top_eco.function"

# ---------------------------------------------------------------- flow at full size
check synthesis      make synth
check place_slice    make slice-place slice-abstract
check place_top      make top-place
check equivalence    make equivalence equivalence-placed

# ---------------------------------------------------------------- placed layouts
check early_slice    signoff run signoff/amf_slice.toml --early "$BUILD/amf_slice/db/place.def" --out "$OUT/amf_slice.early"
check early_top      signoff run signoff/amf_top.toml   --early "$BUILD/amf_top/db/place.def"   --out "$OUT/amf_top.early"
check gate_slice     make slice-gate
check gate_top       make top-gate
check floorplan_slice make slice-check
check floorplan_top  make top-check

# ---------------------------------------------------------------- routed layouts
check route_slice    make slice-final
check route_top      make top-final
check routed_slice   make slice-route-gate
check routed_top     make top-route-gate
check equivalence_routed make equivalence-routed-slice
check eco            make eco
check eco_gate       make eco-gate
check handoff        make handoff-check

# ---------------------------------------------------------------- own checks fail on bad input
check floorplan_bad  make check-floorplan-bad
check gate_bad       make check-stage-bad
check route_bad      make check-route-bad
check timing_bad     make timing-table-bad
check scan_bad       make scan-shift-bad-unchained
check handoff_bad    make handoff-check-bad

echo "failed: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
