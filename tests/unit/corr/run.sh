#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/corr}
mkdir -p "$out"

python3 "$root/tests/unit/corr/gen_vectors.py" "$out/vectors" --seed "${SEED:-1}"
python3 "$root/tests/unit/corr/gen_vectors.py" "$out/corrupt" --seed "${SEED:-1}" --corrupt

build() {
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    -GP="$1" --top-module corr_tb -Mdir "$out/obj_p$1" -o corr_tb \
    "$root/tests/unit/corr/corr_tb.sv" "$root/rtl/corr.sv" "$root/rtl/corr_lane.sv" "$root/rtl/peak.sv" \
    "$root/rtl/cg_icg.sv" "$root/tb/cells/sg13g2_slgcp_1.sv" "$root/rtl/eco_hook.sv" \
    "$root/tb/cells/sg13g2_and2_1.sv" > "$out/build_p$1.log" 2>&1
}

status=0
for width in ${WIDTHS:-6 8 10 12}; do
  build "$width"
  "$out/obj_p$width/corr_tb" +vectors="$out/vectors" > "$out/run_p$width.log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$out/run_p$width.log" | tail -n 1)
  echo "P=$width: ${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ] || status=1
done

# The corrupted vector must be caught.
"$out/obj_p8/corr_tb" +vectors="$out/corrupt" > "$out/run_corrupt.log" 2>&1 || true
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$out/run_corrupt.log" | tail -n 1)
echo "corrupted vector, P=8: ${verdict:-no verdict} (must fail)"
[ "$verdict" = "BENCH FAIL" ] || status=1
exit $status
