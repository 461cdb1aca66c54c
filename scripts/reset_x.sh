#!/usr/bin/env bash
# Reset X check of bsc_top
set -u -o pipefail

netlist=
tile_netlist=build/bsc_tile/final.v
out=build/gate_checks
broken=0
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --gate) netlist=$2; shift 2 ;;
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --break) broken=1; shift ;;
    --scan-out-as-data) plusargs+=(+scan_out_data); shift ;;
    *) echo "usage: $0 [--gate TOP_NETLIST [--tile-netlist TILE_NETLIST]] [--break] [--scan-out-as-data] [--out DIR]"
       exit 2 ;;
  esac
done

fail() {
  echo "RESET-X FAIL: $*"
  exit 1
}

kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
cells=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
srams=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
       "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# check tools
for tool in iverilog vvp python3 perl; do
  command -v $tool > /dev/null || fail "$tool is not on the PATH"
done

# collect the design
if [ -n "$netlist" ]; then
  [ $broken = 0 ] || fail "--break applies to the RTL only"
  run=$out/reset_x_gate
  sources=("$netlist" "$tile_netlist")
  echo "reset X check of the gate-level top: $netlist with $tile_netlist"
else
  run=$out/reset_x_rtl
  [ $broken = 1 ] && run=$out/reset_x_break
  [ -f design.json ] || fail "no design.json here, run from the repository root"
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  [ ${#sources[@]} -gt 0 ] || fail "cannot read the file list of design.json"
  echo "reset X check of the bsc_top RTL (${#sources[@]} files from design.json)"
fi
for file in "${sources[@]}" "${cells[@]}" "${srams[@]}" tb/reset_x_tb.sv; do
  [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$run"

# Drop the reset of the slave state register in a copy, to see the check fail
if [ $broken = 1 ]; then
  copy=$run/ahb_slave.sv
  perl -0pe 's/(if \(!hresetn\) begin\n)\s*state <= IDLE;\n/$1/' rtl/ahb_slave.sv > "$copy"
  cmp -s rtl/ahb_slave.sv "$copy" && fail "could not remove the state reset from rtl/ahb_slave.sv"
  sources=("${sources[@]/#rtl\/ahb_slave.sv/$copy}")
  echo "using $copy, where the ahb_slave state register has lost its reset:"
  diff rtl/ahb_slave.sv "$copy" | sed 's/^/  /'
fi

# compile
echo "compiling with iverilog"
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -o "$run/reset_x.vvp" -s reset_x_tb tb/reset_x_tb.sv "${sources[@]}" \
  "${cells[@]}" "${srams[@]}" > "$run/compile.log" 2>&1 \
  || { grep -E 'error' "$run/compile.log" | head; fail "iverilog failed, see $run/compile.log"; }
notes=$(grep -v '/libs.ref/' "$run/compile.log" | grep -c 'sorry')
echo "  compiled in $((SECONDS - start)) s, $notes notes on partly supported constructs in $run/compile.log"

# simulate
echo "simulating reset, release and the check window"
start=$SECONDS
vvp -n "$run/reset_x.vvp" "${plusargs[@]}" > "$run/run.log" 2>&1
status=$?
grep -v -E '^(FATAL|       Time|.*\$finish called)' "$run/run.log" | sed 's/^/  /'
echo "  simulated in $((SECONDS - start)) s"
[ $status = 0 ] && grep -q '^RESET-X PASS' "$run/run.log" || fail "control outputs unknown after reset, see $run/run.log"
echo "RESET-X PASS"
