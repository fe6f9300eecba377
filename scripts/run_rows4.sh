#!/usr/bin/env bash
# The testbenches and the model at RESIDENT_ROWS = 4, or at the size given second
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
rows="${2:-4}"
work="${1:-$root/build/rows$rows}"
case "$rows" in
  4|8|12) ;;
  *) echo "RESIDENT_ROWS must be 4, 8 or 12, not $rows"; exit 2 ;;
esac
mkdir -p "$work"
cd "$root"

# vectors from the model at four resident rows
python3 scripts/gen_vectors.py --rows "$rows" --out "$work/cases"
python3 scripts/gen_seed_race_vectors.py --rows "$rows" --out "$work/cases"

# The benches instantiate the design with its default size, as the sign-off runs
# need. Here a copy passes the bench parameter on, so that -G sizes both.
sed 's/^  attn_tile dut (/  attn_tile #(.RESIDENT_ROWS(RESIDENT_ROWS)) dut (/' \
  tb/attn_tile_tb.sv > "$work/attn_tile_tb.sv"
sed 's/^  daejeon_attn dut (/  daejeon_attn #(.RESIDENT_ROWS(RESIDENT_ROWS)) dut (/' \
  tb/daejeon_attn_tb.sv > "$work/daejeon_attn_tb.sv"
sed 's/^  daejeon_attn dut (/  daejeon_attn #(.RESIDENT_ROWS(RESIDENT_ROWS)) dut (/' \
  tb/daejeon_attn_seed_race_tb.sv > "$work/daejeon_attn_seed_race_tb.sv"
grep -q 'attn_tile #(.RESIDENT_ROWS' "$work/attn_tile_tb.sv"
grep -q 'daejeon_attn #(.RESIDENT_ROWS' "$work/daejeon_attn_tb.sv"
grep -q 'daejeon_attn #(.RESIDENT_ROWS' "$work/daejeon_attn_seed_race_tb.sv"

tile_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/attn_tile.json"))["files"]))')
if [ -f designs/daejeon_attn.json ]; then
  top_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/daejeon_attn.json"))["files"]))')
else
  top_files="rtl/attn_pkg.sv $(ls rtl/*.sv | grep -v attn_pkg.sv | tr '\n' ' ')"
fi
models="tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv"

# builds
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 \
  -GRESIDENT_ROWS=$rows --top-module attn_tile_tb --Mdir "$work/tile_obj" -o simv \
  $tile_files tb/models/ICGx2_ASAP7_75t_L.sv "$work/attn_tile_tb.sv" > "$work/tile_build.log" 2>&1
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 \
  -GRESIDENT_ROWS=$rows --top-module daejeon_attn_tb --Mdir "$work/top_obj" -o simv \
  $top_files $models tb/attn_stream_source.sv tb/attn_stream_sink.sv tb/attn_apb_master.sv \
  "$work/daejeon_attn_tb.sv" > "$work/top_build.log" 2>&1
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 \
  -GRESIDENT_ROWS=$rows --top-module daejeon_attn_seed_race_tb --Mdir "$work/seed_obj" -o simv \
  $top_files $models tb/attn_stream_source.sv tb/attn_stream_sink.sv tb/attn_apb_master.sv \
  "$work/daejeon_attn_seed_race_tb.sv" > "$work/seed_build.log" 2>&1

# runs
failures=0
run() {
  local level="$1"
  local test="$2"
  local log="$work/${level}_${test}.log"
  "$work/${level}_obj/simv" +test="$test" +cases="$work/cases" +period_ns=0.709 +verilator+quiet > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    echo "pass  $level $test"
  else
    echo "FAIL  $level $test ($log)"
    failures=$((failures + 1))
  fi
}

for test in workload loop first vswitch qload drain; do
  run tile "$test"
done
for test in workload turnover pass_end windows rope_order malformed clearing apb resets backpressure kv_wrap; do
  run top "$test"
done
for test in seed_hold seed_preset window_hold; do
  run seed "$test"
done

echo "rows $rows: $failures failed"
[ "$failures" -eq 0 ]
