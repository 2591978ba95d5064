#!/bin/sh
# Unit tests of the turbo decoder at each engine count (with BREAK=1 every case must fail)
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/decoder}
engines=${ENGINES:-"4 2 1"}
broken=${BREAK:-0}
cases=${CASES:-"short_noisy short_saturated short_erased short_no_limit short_high_limit small_rotation middle_noisy middle_limit long_noisy long_saturated long_budget long_rotation last_window_136 last_window_264"}
here=$root/tests/unit/turbo

mkdir -p "$out/models"
# The 1024x8 model is renamed to the macro's own name for the wrapper
sed 's/^module sky130_sram_2kbyte_1rw1r_8x1024_8/module sky130_sram_1kbyte_1rw1r_8x1024_8/' \
  "$root/tb/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.v" > "$out/models/sram_1024x8.v"

if [ "$broken" = 1 ]; then
  vectors=$out/broken_cases
  python3 "$here/gen_vectors.py" "$vectors" --engines $engines --only $cases --corrupt
else
  vectors=$out/cases
  python3 "$here/gen_vectors.py" "$vectors" --engines $engines --only $cases
fi

status=0
for p in $engines; do
  obj=$out/obj_p$p
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
    -GENGINES=$p --top-module turbo_tb -Mdir "$obj" -o turbo_tb \
    "$here/clock_gate_model.sv" "$root/tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$out/models/sram_1024x8.v" \
    "$root/rtl/nrx_clock_gate.sv" "$root/rtl/nrx_sram_512x32.sv" "$root/rtl/nrx_sram_1024x8.sv" \
    "$root/rtl/nrx_map_engine.sv" "$root/rtl/nrx_turbo_qpp.sv" "$root/rtl/nrx_turbo_crc.sv" \
    "$root/rtl/nrx_turbo_hd.sv" "$root/rtl/nrx_turbo.sv" "$here/turbo_tb.sv" > "$obj.log" 2>&1 \
    || { tail -30 "$obj.log"; exit 1; }
  for c in $cases; do
    log=$out/run_${c}_p$p.log
    if "$obj/turbo_tb" +case="$vectors/${c}_p$p" > "$log" 2>&1 && grep -q "^TEST PASS" "$log"; then
      if [ "$broken" = 1 ]; then
        status=1
        echo "NOT CAUGHT ${c}_p$p (log $log)"
      else
        grep -h "^K=" "$log"
      fi
    elif [ "$broken" = 1 ] && grep -q "^TEST FAIL" "$log"; then
      echo "caught ${c}_p$p: $(grep -c '^MISS' "$log") misses"
    else
      status=1
      grep -h "MISS\|FAIL\|Error\|error\|Assert" "$log" | head -12
      echo "FAILED ${c}_p$p (log $log)"
    fi
  done
done
exit $status
