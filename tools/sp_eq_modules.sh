#!/bin/bash
# Equivalence of the single-port derivative's west end with the B revision's

set -u
cd "$(dirname "$0")/.."

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
export STDCELL_SLOW_LIB=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export TECH_LEF=$platform/lef/sg13g2_tech.lef
export SC_LEF=$platform/lef/sg13g2_stdcell.lef
b_rtl=build/eco/b/src/rtl
sp_rtl=build/sp/src/rtl
work=$(realpath build)/sp/eq_modules

for file in $b_rtl/west_end.sv $sp_rtl/west_end.sv; do
  [ -f "$file" ] || { echo "eq_modules: $file is missing, run make eco-b-source sp-source"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate"

# Write the golden west ends, unchanged and with the format field set to 4
cp $b_rtl/west_end.sv "$work/golden/west_end_b.sv"
sed -e "s/ID_VALUE = {4'd1,/ID_VALUE = {4'd4,/" $b_rtl/west_end.sv > "$work/golden/west_end_format4.sv"
if cmp -s "$work/golden/west_end_b.sv" "$work/golden/west_end_format4.sv"; then
  echo "eq_modules: the format field of the B module was not found"
  exit 1
fi
diff "$work/golden/west_end_b.sv" "$work/golden/west_end_format4.sv"

# Synthesize the derivative's west end
echo "eq_modules: synthesizing west_end"
gatesyn tools/eq_module_synth.tcl "$work/candidate/west_end" west_end \
  $sp_rtl/bloedite_pkg.sv $sp_rtl/clock_gate.sv $sp_rtl/west_end.sv \
  > "$work/candidate/west_end.log" 2>&1 \
  || { echo "eq_modules: synthesis of west_end failed"; tail "$work/candidate/west_end.log"; exit 1; }

# Prove one job: reference from the B sources and a golden file, the
# derivative's netlist as candidate
prove() {
  local job=$1 golden=$2 expected=$3
  local folder=$work/$job
  mkdir -p "$folder/ref" "$folder/net"
  echo "eq_modules: job $job, $(basename "$golden") against west_end, expecting exit $expected"
  gatesyn ref --top west_end --lib "$STDCELL_SLOW_LIB" -o "$folder/ref/ref.v" \
    $b_rtl/bloedite_pkg.sv $b_rtl/clock_gate.sv "$golden" > "$folder/ref.log" 2>&1 \
    || { echo "eq_modules: reference of $job failed"; tail "$folder/ref.log"; return 1; }
  cp "$work/candidate/west_end/netlist.v" "$folder/net/net.v"
  cp -r "$work/candidate/west_end/stages" "$folder/stages"
  cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: 'west_end'
verilog_design2_top: 'west_end'
liberty_files: [$STDCELL_SLOW_LIB]
mode: replace
reset: {rst_n: 0}
reset_cycles: 4
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['stages']
threads: 2
budget_wall_s: 1800
report_json: report.json
JOB
  (cd "$folder" && eqcheck --config job.yaml > eqcheck.log 2>&1)
  local status=$?
  tail -n 5 "$folder/eqcheck.log"
  if [ "$status" -ne "$expected" ]; then
    echo "eq_modules: job $job ended with exit $status, expected $expected: FAIL"
    return 1
  fi
  echo "eq_modules: job $job ended with exit $status as expected: PASS"
}

# The west end must equal the B module with the ID format field at 4, and
# differ from the unchanged one at the ID bits
result=0
prove west_end "$work/golden/west_end_format4.sv" 0 || result=1
prove west_end_b "$work/golden/west_end_b.sv" 1 || result=1
exit $result
