#!/bin/sh
# Testbench build and runs in Verilator
set -e
cd "$(dirname "$0")/.."
build=build/tb/verilator
cells=build/tb/cells
mkdir -p "$build" "$cells"

# Verilator cannot read the kit's latch primitive, so the clock gate cell gets a functional model
cat > "$cells/sg13g2_slgcp_1.v" <<'CELL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
CELL
sed -n '/^module sg13g2_buf_2 /,/^endmodule/p' "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  > "$cells/sg13g2_buf_2.v"

echo "building the testbench"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SIDEEFFECT -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module swp_top_tb -f tb/files.f "$cells/sg13g2_slgcp_1.v" "$cells/sg13g2_buf_2.v" \
  -Mdir "$build/obj" -o simv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# Runs that the README lists as misses must fail in exactly the listed way, which is reported without failing the
# whole. Any other outcome of such a run fails.
misses=""
tests=${*:-"basic drops policer workload line65 mcast stall mixed grant bist resets rstphase mixed_start $misses"}
status=0
for test in $tests; do
  start=$(date +%s.%N)
  "$build/obj/simv" +test=$test +period_ns=8 > "$build/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$build/$test.log" | tail -1)
  printf '%-11s %6.1f s  %s\n' "$test" "$seconds" "$last"
  case " $misses " in
    *" $test "*)
      eval "text=\$miss_$test"
      if [ "$last" = "BENCH PASS" ]; then
        echo "$test: passes, so take it off the list of misses"
        status=1
      elif [ "$last" = "BENCH FAIL: 1 failures in run $test" ] && grep -q "^BENCH FAIL cycle [0-9]*: .*$text" "$build/$test.log"; then
        echo "$test: listed miss, $(grep -m1 '^BENCH FAIL cycle' "$build/$test.log" | sed 's/^BENCH FAIL cycle [0-9]*: //')"
      else
        echo "$test: fails otherwise than listed"
        status=1
      fi
      ;;
    *)
      [ "$last" = "BENCH PASS" ] || status=1
      ;;
  esac
done
exit $status
