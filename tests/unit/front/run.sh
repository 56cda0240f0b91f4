#!/bin/sh
# Build and run one front-end unit bench (run.sh BENCH [PLUSARGS...]), or every run (run.sh all).
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out_root=${OUT:-$root/build/front}

build() {
  out=$out_root/$1
  mkdir -p "$out"
  if [ ! -x "$out/V$1" ] || [ -n "$(find "$root/rtl" "$root/tests/unit/front" -newer "$out/V$1" -name '*.sv')" ]; then
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module "$1" --Mdir "$out" -o "V$1" \
      "$root/tests/unit/front/$1.sv" \
      "$root/rtl/pix_ingest.sv" "$root/rtl/lb_ctrl.sv" "$root/rtl/lb_sram.sv" "$root/rtl/rec_out.sv" \
      "$root/rtl/cg_icg.sv" "$root/tb/cells/sg13g2_slgcp_1.sv" \
      "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
  fi
}

if [ "$1" != all ]; then
  bench=$1
  shift
  build "$bench"
  exec "$out_root/$bench/V$bench" "$@"
fi

# every run must pass, and every run with a bad input must fail
failed=0
while read -r bench expect args; do
  build "$bench"
  if "$out_root/$bench/V$bench" $args > "$out_root/last.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" = "$expect" ]; then
    echo "ok    $bench $args ($result)"
  else
    echo "WRONG $bench $args ($result, expected $expect)"
    failed=1
  fi
done <<RUNS
tb_ingest pass
tb_ingest fail +bad=pack
tb_ingest fail +bad=fend
tb_ingest fail +bad=length
tb_ingest fail +bad=row
tb_lb pass
tb_lb fail +bad=latency
tb_lb fail +bad=rows
tb_lb fail +bad=done
tb_lb fail +bad=collide
tb_lb fail +bad=dbg
tb_lb fail +bad=wait
tb_lb fail +bad=testmode
tb_rec pass +test=normal
tb_rec pass +test=last_rows
tb_rec pass +test=short_end
tb_rec pass +test=short_sof
tb_rec pass +test=early_end
tb_rec pass +test=overrun
tb_rec pass +test=drop
tb_rec pass +test=faults
tb_rec pass +test=backpressure
tb_rec fail +test=normal +bad=latency
tb_rec fail +test=normal +bad=content
tb_rec fail +test=normal +bad=count
tb_rec fail +test=normal +bad=clear
tb_rec fail +test=short_end +bad=short
tb_rec fail +test=short_end +bad=stat
tb_rec fail +test=overrun +bad=overrun
tb_rec fail +test=drop +bad=drop
tb_rec fail +test=faults +bad=fault
RUNS
exit $failed
