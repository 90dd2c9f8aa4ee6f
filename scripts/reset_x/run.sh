#!/usr/bin/env bash
# Reset simulation in Icarus: scripts/reset_x/run.sh OUTPUT_DIR [RTL_DIR [DEFINES]]
set -u

out_dir=${1:?output folder}
rtl_dir=${2:-rtl}
defines=${3:-}
bench=scripts/reset_x/hqs_reset_x_tb.sv
mkdir -p "$out_dir"
compile_log=$out_dir/reset_x_compile.log
sim_log=$out_dir/reset_x_sim.log

fail() {
  echo "reset-x: $1"
  echo "reset-x: FAIL"
  exit 1
}

# Sources
# The package goes first, then every other module of the RTL folder and the macro and clock gate models.
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -f "$bench" ] || fail "no bench at $bench"
[ -f "$rtl_dir/hqs_pkg.sv" ] || fail "no package at $rtl_dir/hqs_pkg.sv"
sources=("$rtl_dir/hqs_pkg.sv")
for file in $(ls "$rtl_dir"/*.sv | sort); do
  [ "$file" = "$rtl_dir/hqs_pkg.sv" ] || sources+=("$file")
done
models=(models/*.sv)
[ -f "${models[0]}" ] || fail "no models in models/"
echo "reset-x: Icarus $(iverilog -V 2>&1 | head -1 | awk '{print $4}') on ${#sources[@]} files of $rtl_dir and ${#models[@]} models${defines:+, $defines}"

# Build and run
iverilog -g2012 $defines -o "$out_dir/reset_x.vvp" -s hqs_reset_x_tb "$bench" "${sources[@]}" "${models[@]}" > "$compile_log" 2>&1 \
  || { grep -v 'sorry: constant selects' "$compile_log" | head -20; fail "iverilog could not build the simulation ($compile_log)"; }
timeout 300 vvp -n "$out_dir/reset_x.vvp" > "$sim_log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$sim_log"; fail "vvp ended with status $status ($sim_log)"; }

# Report
# Icarus prints a failed RTL assertion as an ERROR line followed by its time in ps. Those before the
# units' core reset is known are listed, and any later one is a miss.
sed -n '/^reset-x: rst_n/,/^reset-x: [0-9]* misses/p' "$sim_log"
from_ps=$(sed -n 's/^reset-x: RTL assertions judged from \([0-9]*\) ps.*/\1/p' "$sim_log")
[ -n "$from_ps" ] || fail "the simulation printed no assertion window"
assertions=$(awk -v from="$from_ps" '
  /^ERROR: / { where = $2; next }
  /^ +Time: / && where != "" { if ($2 + 0 >= from) late[where]++; else early[where]++; where = "" }
  END {
    for (w in early) printf "early %s %d\n", w, early[w]
    for (w in late) printf "late %s %d\n", w, late[w]
  }' "$sim_log")
early=$(echo "$assertions" | awk '$1 == "early" { n += $3 } END { print n + 0 }')
late=$(echo "$assertions" | awk '$1 == "late" { n += $3 } END { print n + 0 }')
echo "reset-x: $early RTL assertion messages before ${from_ps} ps, while the core reset was still unknown"
echo "$assertions" | awk '$1 == "early" { printf "  before reset: %s x%d\n", $2, $3 }'
echo "reset-x: $late RTL assertion messages from ${from_ps} ps on"
echo "$assertions" | awk '$1 == "late" { printf "  after reset: %s x%d\n", $2, $3 }'
errors=$(grep -c '^ERROR' "$sim_log")
[ "$errors" -eq $((early + late)) ] || fail "$errors ERROR lines in $sim_log, but $((early + late)) with a time"

grep -qx 'reset-x: PASS' "$sim_log" || fail "the simulation did not pass ($sim_log)"
[ "$late" -eq 0 ] || fail "RTL assertions failed after reset"
echo "reset-x: PASS"
