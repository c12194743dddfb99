#!/usr/bin/env bash
# Numeric unit stage delays
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
build=$root/build/model/timing
period=833
mkdir -p "$build/lib"
cd "$build"

# Check the tools and the platform
for tool in yosys sta timeout; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
nldm=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
if [ ! -d "$nldm" ]; then
  echo "FAIL: $nldm not found"
  exit 1
fi

# Unpack the slow-corner LVT libraries
for group in AO OA SIMPLE INVBUF; do
  source_lib=$(ls "$nldm"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz)
  [ -s lib/$group.lib ] || zcat "$source_lib" >lib/$group.lib
done
cp "$nldm"/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib lib/SEQ.lib
speed_script=$FLOW_HOME/scripts/abc_speed.script
if [ ! -f "$speed_script" ]; then
  echo "FAIL: $speed_script not found"
  exit 1
fi
combinational="-liberty lib/SIMPLE.lib -liberty lib/AO.lib -liberty lib/OA.lib -liberty lib/INVBUF.lib"

failed=0
for unit in fp32_add fp32_mul rsqrt; do
  echo "synthesizing $unit"
  case $unit in
    fp32_add) sources="$root/rtl/common/fp32_add.sv"; ports=".a(a_q), .b(b_q), .sum(y)"; stages=2 ;;
    fp32_mul) sources="$root/rtl/common/fp32_mul.sv"; ports=".a(a_q), .b(b_q), .product(y)"; stages=2 ;;
    rsqrt) sources="$root/rtl/top/rsqrt_seed_table.sv $root/rtl/top/rsqrt.sv"
           ports=".value(a_q), .scale_m(y[31:8]), .scale_f(y[7:0])"; stages=5 ;;
  esac

  # Register the inputs so that every path runs flop to flop
  cat >$unit.wrapper.sv <<EOF
module timing_wrapper (input logic clk, input logic [31:0] a, input logic [31:0] b, output logic [31:0] y);
  logic [31:0] a_q;
  logic [31:0] b_q;
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end
  $unit u_unit (.clk(clk), $ports);
endmodule
EOF

  # Map to the slow-corner cells
  # ABC's default script under -D turns prefix adders back into carry
  # chains, so the mapping uses the installed flow's speed script.
  cat >$unit.ys <<EOF
read_slang $sources $unit.wrapper.sv
hierarchy -top timing_wrapper
synth -top timing_wrapper -flatten
dfflibmap -liberty lib/SEQ.lib
abc -script $speed_script -D $period $combinational -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge
stat $combinational -liberty lib/SEQ.lib
write_verilog -noattr $unit.v
EOF
  if ! TMPDIR=/tmp timeout 1200 yosys -q -l $unit.yosys.log $unit.ys >/dev/null 2>&1; then
    echo "FAIL: yosys on $unit, see $build/$unit.yosys.log"
    failed=1
    continue
  fi

  # Time each stage from the registers of the one before
  cat >$unit.sta.tcl <<EOF
foreach lib [glob lib/*.lib] { read_liberty \$lib }
read_verilog $unit.v
link_design timing_wrapper
create_clock -name clk -period $period [get_ports clk]
set inputs [get_fanout -from [get_ports {a* b*}] -endpoints_only -flat]
set from [get_cells -of_objects \$inputs]
for {set stage 1} {\$stage <= $stages} {incr stage} {
  set ends [get_fanout -from [get_pins -of_objects \$from -filter "direction == output"] -endpoints_only -flat]
  set path [lindex [find_timing_paths -from \$from -to \$ends -path_delay max] 0]
  set slack [get_property \$path slack]
  set cycle [expr {$period - \$slack}]
  puts [format "STAGE $unit stage %d needs %.0f ps, slack %.0f ps" \$stage \$cycle \$slack]
  report_checks -from \$from -to \$ends -fields {fanout} -digits 0 >> $unit.paths.rpt
  set from [get_cells -of_objects \$ends]
}
EOF
  rm -f $unit.paths.rpt
  if ! timeout 600 sta -no_splash -exit $unit.sta.tcl >$unit.sta.log 2>&1; then
    echo "FAIL: sta on $unit, see $build/$unit.sta.log"
    failed=1
    continue
  fi
  cells=$(grep -E '^ +[0-9]+ +[0-9.]+ +cells$|Number of cells' $unit.yosys.log | tail -1 | awk '{print $1}')
  grep '^STAGE' $unit.sta.log | sed 's/^STAGE //'
  echo "$unit: $cells cells"
  if [ "$(grep -c '^STAGE' $unit.sta.log)" -ne $stages ]; then
    echo "FAIL: $unit reported $(grep -c '^STAGE' $unit.sta.log) of $stages stages"
    failed=1
  elif grep '^STAGE' $unit.sta.log | grep -q 'slack -'; then
    echo "FAIL: $unit misses $period ps"
    failed=1
  fi
done

exit $failed
