#!/usr/bin/env bash
# Slice engine trial timing
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
rtl="$(cd "${RTL:-$here/../../rtl}" && pwd)"
top="${TOP:-slice_engine}"
build="${BUILD:-$here/../../build/engine-timing}/$top"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
lib="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
mkdir -p "$build"

# treat the macro and the clock-gate cell as black boxes
cat > "$build/black_boxes.sv" <<'EOF2'
(* blackbox *)
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [31:0] A_DIN, input A_DLY,
  output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN,
  input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM);
endmodule
(* blackbox *)
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [63:0] A_DIN, input A_DLY,
  output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN,
  input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM);
endmodule
(* blackbox *)
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [63:0] A_DIN, input A_DLY,
  output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN,
  input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM);
endmodule
(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
EOF2

# map for speed at the core period, with ABC's buffering and sizing
cat > "$build/speed.abc" <<'EOF2'
&get -n
&st
&dch
&nf
&put
buffer
upsize
dnsize
stime -p
EOF2

cat > "$build/speed.constr" <<'EOF2'
set_driving_cell sg13g2_buf_4
set_load 0.01
EOF2

echo "== synthesizing $top from $rtl for speed"
yosys -q -l "$build/synth.log" -p "
  read_slang --ignore-assertions --top $top $build/black_boxes.sv $rtl/hydrangea_pkg.sv $rtl/clk_gate.sv \
    $rtl/sram_sp.sv $rtl/rate_control.sv $rtl/substream_demux.sv $rtl/color_history.sv $rtl/pixel_predictor.sv \
    $rtl/slice_engine.sv
  synth -flatten -top $top
  read_liberty -lib $lib
  dfflibmap -liberty $lib
  abc -script $build/speed.abc -constr $build/speed.constr -D 8333 -liberty $lib
  opt_clean
  write_verilog -noattr $build/$top.v
  stat -liberty $lib"

# Flops are found by their CLK pin, which leaves out the line-buffer macro,
# whose read path is fixed by the macro.
cat > "$build/timing.tcl" <<EOF2
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_liberty $lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $build/$top.v
link_design $top
create_clock -name clk_core -period 8.333 [get_ports clk]
set_input_delay 0 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk_core [all_outputs]
set_wire_load_model -name Zero
set_timing_derate -late 1.05
repair_design

proc register_name {pin} {
  set inst [[sta::get_pins \$pin] instance]
  foreach port [sta::get_pins -of_objects \$inst] {
    if {[get_property \$port direction] == "output"} {
      return [get_full_name [sta::get_nets -of_objects \$port]]
    }
  }
}

array set worst {}
array set register {}
set late 0
set paths [find_timing_paths -path_delay max -from [get_pins */CLK] -to [all_registers -data_pins] \
  -group_path_count 100000 -endpoint_path_count 1]
foreach path \$paths {
  set arrival [expr {[\$path data_arrival_time] * 1e9}]
  if {\$arrival > 5.0} { incr late }
  set name [register_name [get_full_name [get_property \$path endpoint]]]
  regsub {\\[[0-9]+\\]\$} \$name {} base
  if {![info exists register(\$base)] || \$arrival > \$register(\$base)} { set register(\$base) \$arrival }
  set unit [lindex [split \$name .] 0]
  if {![string match u_* \$unit]} { set unit $top }
  if {![info exists worst(\$unit)] || \$arrival > [lindex \$worst(\$unit) 0]} {
    set start [register_name [get_full_name [get_property \$path startpoint]]]
    set worst(\$unit) [list \$arrival \$start \$name]
  }
}
puts "endpoints timed: [llength \$paths], arriving after 5.0 ns: \$late"
set table [open $build/registers.txt w]
foreach base [lsort [array names register]] { puts \$table [format "%.2f %s" \$register(\$base) \$base] }
close \$table
foreach unit [lsort [array names worst]] {
  lassign \$worst(\$unit) arrival start end
  puts [format "unit %-18s worst arrival %.2f ns, %s to %s" \$unit \$arrival \$start \$end]
}
EOF2

echo "== timing the register paths at the slow corner, no wires, 5% derate"
openroad -exit -no_init -threads 1 "$build/timing.tcl" > "$build/timing.log" 2>&1 || true
cells=$(grep -E '^ +[0-9]+ .*cells$' "$build/synth.log" | tail -1 | awk '{print $1}')
if [ -z "$cells" ] || ! grep -q "^unit " "$build/timing.log"; then
  echo "FAIL: no cell count or no path in $build"
  exit 1
fi
grep -E "^(endpoints|unit )" "$build/timing.log"
worst=$(grep "^unit " "$build/timing.log" | sort -k5 -n -r | head -1)
echo "worst arrival of every register: $build/registers.txt"
echo "$top: $cells cells mapped for speed, $(echo "$worst" | sed 's/^unit *[^ ]* *//')"
