#!/usr/bin/env bash
# Renderer and panel formatter unit tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RENDER_BUILD:-$root/build/render}
lib=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$build"
cd "$root"
failures=0

# check the tools
for tool in verilator iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

cells="$lib/sg13g2_stdcell/verilog/sg13g2_udp.v $lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
sram="$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
renderer="rtl/hydrangea_pkg.sv rtl/render_pkg.sv rtl/clk_gate.sv rtl/sram_sp.sv rtl/spr_filter.sv rtl/spr_buffer.sv rtl/edge_exchange.sv rtl/spr_render.sv"
panel="rtl/hydrangea_pkg.sv rtl/clk_gate.sv rtl/sync_2ff.sv rtl/async_fifo.sv rtl/panel_config.sv rtl/panel_timing.sv rtl/lane_fifo.sv rtl/lane_unpack.sv rtl/ddr_out.sv rtl/panel_fmt.sv"
own="render_pkg|spr_|edge_exchange|panel_|lane_|ddr_out"

# lint one top, failing on any warning in the unit's own files
lint() {
  local name=$1
  shift
  echo "lint $name"
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SYNCASYNCNET tests/render/lint_cells.sv "$@" > "$build/lint_$name.log" 2>&1
  if grep -E "^%(Warning|Error)" "$build/lint_$name.log" | grep -E "rtl/($own)" ; then
    echo "FAIL: lint $name"
    failures=$((failures + 1))
  elif grep -E "^%Error" "$build/lint_$name.log" | grep -v "Exiting due to" ; then
    echo "FAIL: lint $name did not run"
    failures=$((failures + 1))
  fi
}

# lint the first, a middle and the last slice of the package's build
slices=$(sed -n 's/^ *localparam int SLICES = \([0-9]*\);.*/\1/p' rtl/hydrangea_pkg.sv)
if [ -z "$slices" ]; then
  echo "FAIL: SLICES not found in rtl/hydrangea_pkg.sv"
  exit 1
fi
for slice in 0 1 $((slices - 1)); do
  lint spr_render_$slice $renderer --top-module spr_render -GSLICE=$slice
done
lint panel_fmt $panel --top-module panel_fmt

# compile the benches
compile() {
  local name=$1
  shift
  echo "compile $name"
  if ! iverilog -g2012 -gspecify -gsupported-assertions -DFUNCTIONAL -o "$build/$name.vvp" -s $name "$@" > "$build/$name.compile.log" 2>&1; then
    grep -v "sorry: ifnone\|Timing checks\|warning" "$build/$name.compile.log" | head -20
    echo "FAIL: compile $name"
    exit 1
  fi
}

compile spr_render_tb $cells $sram $renderer tests/render/spr_render_tb.sv
compile panel_fmt_tb $cells $panel tests/render/panel_fmt_tb.sv

# run a bench and look for its verdict
run() {
  local name=$1
  local want=$2
  shift 2
  echo "run $name $*"
  timeout 600 vvp -n "$build/$name.vvp" "$@" > "$build/$name.log" 2>&1
  grep -E "^(frame|start|after|test|FAIL|PASS)" "$build/$name.log" | head -20
  if [ "$want" = pass ] && ! grep -q "^PASS $name" "$build/$name.log"; then
    echo "FAIL: $name $*"
    failures=$((failures + 1))
  fi
  if [ "$want" = fail ] && ! grep -q "^FAIL $name" "$build/$name.log"; then
    echo "FAIL: $name $* did not catch the wrong expected value"
    failures=$((failures + 1))
  fi
}

for seed in 1 2 3; do
  run spr_render_tb pass +seed=$seed
done
run spr_render_tb fail +seed=1 +inject
run panel_fmt_tb pass
run panel_fmt_tb fail +inject

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures render checks failed"
  exit 1
fi
echo "PASS: render unit tests"
