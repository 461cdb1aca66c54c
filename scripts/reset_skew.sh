#!/usr/bin/env bash
# Reset skew check of bsc_top
set -u -o pipefail

out=build/gate_checks
limit=90
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--timeout SECONDS_PER_SCENARIO]"
       exit 2 ;;
  esac
done

fail() {
  echo "RESET-SKEW FAIL: $*"
  exit 1
}

kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
cells=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
srams=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
       "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

scenarios=(fabric core elem beam pass)
declare -A titles=(
  [fabric]="hresetn alone after an ARM write, one handshake clear 300 ps late"
  [core]="rst_n alone while a read waits, core reset or acknowledge late at the slave"
  [elem]="rst_n 1.0 ns before each clk edge of an element table write"
  [beam]="rst_n 1.0 ns before each clk edge of a beam SRAM write"
  [pass]="rst_n 1.0 ns before each clk edge of ENABLE, a strobe and the pass"
)

# check tools
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on the PATH"
done

# collect the design
[ -f design.json ] || fail "no design.json here, run from the repository root"
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#sources[@]} -gt 0 ] || fail "cannot read the file list of design.json"
for file in "${sources[@]}" "${cells[@]}" "${srams[@]}" tb/reset_skew_tb.sv; do
  [ -f "$file" ] || fail "missing file $file"
done
run=$out/reset_skew
mkdir -p "$run"
echo "reset skew check of the bsc_top RTL (${#sources[@]} files from design.json)"

# Compile with -ginterconnect. Icarus otherwise merges a port with the net that drives it, and a
# force on an input of u_ahb_slave would then hold the core's side of that net as well.
echo "compiling with iverilog"
start=$SECONDS
iverilog -g2012 -ginterconnect -DFUNCTIONAL -o "$run/reset_skew.vvp" -s reset_skew_tb tb/reset_skew_tb.sv \
  "${sources[@]}" "${cells[@]}" "${srams[@]}" > "$run/compile.log" 2>&1 \
  || { grep -E 'error' "$run/compile.log" | head; fail "iverilog failed, see $run/compile.log"; }
notes=$(grep -v '/libs.ref/' "$run/compile.log" | grep -c 'sorry')
echo "  compiled in $((SECONDS - start)) s, $notes notes on partly supported constructs in $run/compile.log"

# simulate each scenario
failed=()
for scenario in "${scenarios[@]}"; do
  echo "scenario $scenario: ${titles[$scenario]}"
  start=$SECONDS
  log=$run/$scenario.log
  timeout "$limit" vvp -n "$run/reset_skew.vvp" +scenario=$scenario 2>&1 | tee "$log" \
    | grep --line-buffered -v -E '^(FATAL|       Time|.*\$finish called)' | sed -u 's/^/  /'
  status=${PIPESTATUS[0]}
  [ "$status" = 124 ] && echo "  ERROR timed out after $limit s"
  if [ "$status" = 0 ] && grep -q "^RESET-SKEW PASS: $scenario\$" "$log"; then
    echo "  $scenario passed in $((SECONDS - start)) s"
  else
    echo "  $scenario FAILED in $((SECONDS - start)) s, see $log"
    failed+=("$scenario")
  fi
done

[ ${#failed[@]} = 0 ] || fail "${failed[*]}"
echo "RESET-SKEW PASS"
