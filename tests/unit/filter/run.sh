#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/filter
rtl="$root/rtl/kf_seq.sv $root/rtl/kf_mul.sv $root/rtl/kf_recip.sv $root/rtl/kf_regs.sv $root/rtl/proj.sv"
cells="$root/rtl/cg_icg.sv $root/tb/cells/sg13g2_slgcp_1.sv"
mkdir -p "$out"

python3 "$root/tests/unit/filter/test_filter_model.py"
# --corrupt alters one expected value, to see the sequencer bench fail
python3 "$root/tests/unit/filter/gen_vectors.py" "$out/vectors.hex" "$@"

status=0
for bench in kf_mul_tb kf_recip_tb kf_seq_tb; do
  verilator --binary --timing -j 4 -Wno-fatal --top-module $bench -Mdir "$out/obj_$bench" \
    "$root/tests/unit/filter/$bench.sv" $rtl $cells > "$out/$bench.build.log" 2>&1
  "$out/obj_$bench/V$bench" +vectors="$out/vectors.hex" > "$out/$bench.log"
  grep -E "^(BENCH|FIGURE)" "$out/$bench.log" | sed "s/^/$bench: /"
  grep -q "^BENCH PASS" "$out/$bench.log" || status=1
done
exit $status
