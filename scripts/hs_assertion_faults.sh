#!/bin/bash
# Faults that the reader's assertions must catch

set -u
cd "$(dirname "$0")/.."

source_tree=build/hs/src
work=build/hs/faults
rm -rf "$work"

# Copy the grade's tree with one line changed, and run the smoke and
# saturation runs of the bench on it; the run must fail at the assertion
run_fault() {
  local name=$1 file=$2 from=$3 to=$4 expected=$5
  local folder=$work/$name
  mkdir -p "$folder/level"
  cp -r "$source_tree" "$folder/src"
  sed -i -e "s|$from|$to|" "$folder/src/rtl/$file"
  if cmp -s "$source_tree/rtl/$file" "$folder/src/rtl/$file"; then
    echo "faults: $name changed nothing in $file: FAIL"
    return 1
  fi
  echo "faults: $name"
  diff "$source_tree/rtl/$file" "$folder/src/rtl/$file"

  python3 - "$folder" <<'PY'
import json, sys
folder = sys.argv[1]
text = open("hs/design.json").read().replace("build/hs/src", folder + "/src")
design = json.loads(text)
design["bench"]["plusargs"] = [arg for arg in design["bench"]["plusargs"]
                               if arg.startswith(("+test=smoke", "+test=saturation"))]
json.dump(design, open(folder + "/level/design.json", "w"), indent=2)
PY
  {
    echo 'include = "signoff/bloedite_pkt_hs.limits.toml"'
    echo "design = \"$folder/level/design.json\""
    printf '\n[[macro]]\nname = "RM_IHPSG13_2P_512x32_c2_bm_bist"\n'
  } > "$folder/level/bloedite_pkt_hs.toml"

  signoff run "$folder/level/bloedite_pkt_hs.toml" --only bench \
    --out "build/signoff/hs_fault_$name" -j 2 > "$folder/signoff.log" 2>&1
  grep -E '^(PASS|FAIL)|fail run' "$folder/signoff.log"
  if grep -q "fail run.*$expected" "$folder/signoff.log"; then
    echo "faults: $name fails at $expected as expected: PASS"
  else
    echo "faults: $name does not fail at $expected: FAIL"
    return 1
  fi
}

result=0
run_fault capture_after_one_cycle buffer_reader.sv \
  "captured_valid <= capture_due;" "captured_valid <= read_pending;" \
  "buffer_reader.sv:97" || result=1
run_fault requests_back_to_back framer.sv \
  " \&\& !request_out.valid;" ";" \
  "buffer_reader.sv:95" || result=1
run_fault lane_1_undelayed buffer_reader.sv \
  "localparam int DELAY = 2 \* LANE;" "localparam int DELAY = (LANE == 1) ? 0 : 2 * LANE;" \
  "buffer_reader.sv:99" || result=1
exit $result
