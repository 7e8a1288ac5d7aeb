#!/bin/bash
# Equivalence of the speed grade's changed modules with the B revision's

set -u
cd "$(dirname "$0")/.."

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
export STDCELL_SLOW_LIB=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export TECH_LEF=$platform/lef/sg13g2_tech.lef
export SC_LEF=$platform/lef/sg13g2_stdcell.lef
b_rtl=build/eco/b/src/rtl
hs_rtl=build/hs/src/rtl
work=$(realpath build)/hs/eq_modules

for file in $b_rtl/west_end.sv $hs_rtl/west_end.sv; do
  [ -f "$file" ] || { echo "eq_modules: $file is missing, run make hs-source"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate"

# Write the golden west ends, unchanged and with the format field set to 2
cp $b_rtl/west_end.sv "$work/golden/west_end_b.sv"
sed -e "s/ID_VALUE = {4'd1,/ID_VALUE = {4'd2,/" $b_rtl/west_end.sv > "$work/golden/west_end_format2.sv"
if cmp -s "$work/golden/west_end_b.sv" "$work/golden/west_end_format2.sv"; then
  echo "eq_modules: the format field of the B module was not found"
  exit 1
fi
diff "$work/golden/west_end_b.sv" "$work/golden/west_end_format2.sv"

# Synthesize the grade's modules, and the framer without its request spacing
synthesize() {
  local name=$1 top=$2
  shift 2
  echo "eq_modules: synthesizing $name"
  gatesyn tools/eq_module_synth.tcl "$work/candidate/$name" "$top" "$@" \
    > "$work/candidate/$name.log" 2>&1 || { echo "eq_modules: synthesis of $name failed"; tail "$work/candidate/$name.log"; exit 1; }
}

framer_files="$hs_rtl/bloedite_pkg.sv $hs_rtl/clock_gate.sv $hs_rtl/crc32_d16.sv $hs_rtl/link_output.sv $hs_rtl/framer_regs.sv"
sed -e "s/ \&\& !request_out.valid;/;/" $hs_rtl/framer.sv > "$work/candidate/framer_unspaced.sv"
if cmp -s $hs_rtl/framer.sv "$work/candidate/framer_unspaced.sv"; then
  echo "eq_modules: the request spacing of the framer was not found"
  exit 1
fi
diff $hs_rtl/framer.sv "$work/candidate/framer_unspaced.sv"

synthesize west_end west_end $hs_rtl/bloedite_pkg.sv $hs_rtl/clock_gate.sv $hs_rtl/west_end.sv
synthesize framer framer $framer_files $hs_rtl/framer.sv
synthesize framer_unspaced framer $framer_files "$work/candidate/framer_unspaced.sv"

# Prove one job: reference from the B sources and a golden file, a netlist of the grade as candidate
prove() {
  local job=$1 top=$2 golden=$3 candidate=$4 expected=$5
  local folder=$work/$job
  mkdir -p "$folder/ref" "$folder/net"
  echo "eq_modules: job $job, $(basename "$golden") against $candidate, expecting exit $expected"
  gatesyn ref --top "$top" --lib "$STDCELL_SLOW_LIB" -o "$folder/ref/ref.v" \
    $b_rtl/bloedite_pkg.sv $b_rtl/clock_gate.sv $b_rtl/crc32_d16.sv $b_rtl/link_output.sv $b_rtl/framer_regs.sv \
    "$golden" > "$folder/ref.log" 2>&1 \
    || { echo "eq_modules: reference of $job failed"; tail "$folder/ref.log"; return 1; }
  cp "$work/candidate/$candidate/netlist.v" "$folder/net/net.v"
  cp -r "$work/candidate/$candidate/stages" "$folder/stages"
  cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$STDCELL_SLOW_LIB]
mode: replace
reset: {rst_n: 0}
reset_cycles: 4
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['stages']
threads: 4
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

# The west end must equal the B module with the ID format field at 2, and
# differ from the unchanged one at the ID bits. The framer without its
# request spacing must equal the B framer, so that the registered CRC input
# alone changes nothing, and the framer as it is must differ at the requests.
result=0
prove west_end west_end "$work/golden/west_end_format2.sv" west_end 0 || result=1
prove west_end_b west_end "$work/golden/west_end_b.sv" west_end 1 || result=1
prove framer_crc framer $b_rtl/framer.sv framer_unspaced 0 || result=1
prove framer framer $b_rtl/framer.sv framer 1 || result=1
exit $result
