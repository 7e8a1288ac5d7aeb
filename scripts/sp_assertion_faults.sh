#!/bin/bash
# Faults that the buffer port's assertions must catch

set -u
cd "$(dirname "$0")/.."

source_tree=build/sp/src
port=$source_tree/rtl/buffer_port.sv
work=build/sp/faults
max_jobs=3

if [ ! -f "$port" ]; then
  echo "faults: $port is missing, run make sp-source"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Copy the block's tree with the fault's lines changed in the port, and run
# the named runs of the bench on it; the run must fail at the assertion.
# Every pair of arguments after the runs is one sed pattern and its
# replacement, and each must change the port.
run_fault() {
  local name=$1 expected=$2 runs=$3
  shift 3
  local folder=$work/$name
  local faulty=$folder/src/rtl/buffer_port.sv
  mkdir -p "$folder/level"
  cp -r "$source_tree" "$folder/src"

  # Change the port, one line for each pair
  if [ $# -eq 0 ] || [ $(($# % 2)) -ne 0 ]; then
    echo "faults: $name needs pairs of pattern and replacement: FAIL"
    return 1
  fi
  while [ $# -ge 2 ]; do
    cp "$faulty" "$folder/before.sv"
    sed -i -e "s|$1|$2|" "$faulty"
    if cmp -s "$folder/before.sv" "$faulty"; then
      echo "faults: $name changed nothing with '$1': FAIL"
      return 1
    fi
    shift 2
  done
  rm "$folder/before.sv"
  echo "faults: $name, runs $runs"
  diff "$port" "$faulty"

  # Write the trial level with the chosen runs only
  python3 - "$folder" "$runs" <<'PY' || return 1
import json, sys
folder, runs = sys.argv[1], sys.argv[2].split()
text = open("sp/design.json").read().replace("build/sp/src", folder + "/src")
design = json.loads(text)
chosen = [arg for arg in design["bench"]["plusargs"] if arg.split()[0][len("+test="):] in runs]
missing = [run for run in runs if not any(arg.startswith("+test=" + run + " ") for arg in chosen)]
if missing:
    sys.exit("faults: no bench run named " + " ".join(missing))
design["bench"]["plusargs"] = chosen
json.dump(design, open(folder + "/level/design.json", "w"), indent=2)
PY
  {
    echo 'include = "signoff/bloedite_pkt_sp.limits.toml"'
    echo "design = \"$folder/level/design.json\""
    printf '\n[[macro]]\nname = "RM_IHPSG13_1P_512x64_c2_bm_bist"\n'
  } > "$folder/level/bloedite_pkt_sp.toml"

  signoff run "$folder/level/bloedite_pkt_sp.toml" --only bench \
    --out "build/signoff/sp_fault_$name" -j 2 > "$folder/signoff.log" 2>&1
  grep -E '^(PASS|FAIL)|fail run' "$folder/signoff.log"
  if grep -qE "fail run.*$expected" "$folder/signoff.log"; then
    echo "faults: $name fails at '$expected' as expected: PASS"
  else
    echo "faults: $name does not fail at '$expected': FAIL"
    return 1
  fi
}

# Start a fault in the background, at most max_jobs at once
names=()
start_fault() {
  local name=$1
  while [ "$(jobs -rp | wc -l)" -ge "$max_jobs" ]; do
    wait -n
  done
  names+=("$name")
  mkdir -p "$work/$name"
  echo "faults: starting $name"
  ( run_fault "$@" > "$work/$name/report.log" 2>&1
    echo $? > "$work/$name/status"
    echo "faults: $name finished" ) &
}

# The simulator reports each assertion at the line of its $error action,
# the line below the property.

# A one-word queue overflows when a word arrives while the queued one waits
# behind a read
start_fault queue_one_word "buffer_port.sv:100: .*write queue overflow" "saturation heartbeats core_reset" \
  "parameter int QUEUE_DEPTH = 2" "parameter int QUEUE_DEPTH = 1"

# A queued word written in the cycle of a read shares the port with it
start_fault write_beside_read "buffer_port.sv:108: .*read and write in one cycle" "smoke saturation" \
  "assign write_now = queued\[0\] & ~read_enable;" "assign write_now = queued[0];"

# A queue that writes only when it is full keeps a segment's last word until
# the next segment's first word arrives, and the descriptor waits with it
start_fault write_when_full "buffer_port.sv:111: .*segment closed while the last descriptor waits" "smoke heartbeats" \
  "assign write_now = queued\[0\] & ~read_enable;" "assign write_now = queued[QUEUE_DEPTH-1] \& ~read_enable;"

# The same queue with the descriptor sent at once, so that the framer fetches
# the last word while it is still queued. A descriptor sent early from a
# queue that writes normally is not enough, because the queue drains in two
# cycles and the round trip through the slices to the framer and back takes
# eleven.
start_fault early_descriptor_write_when_full "buffer_port.sv:104: .*read of a queued word" "smoke saturation lane_enable" \
  "assign write_now = queued\[0\] & ~read_enable;" "assign write_now = queued[QUEUE_DEPTH-1] \& ~read_enable;" \
  "assign release_now = pending & ~queued\[0\];" "assign release_now = pending;"

wait

# Report each fault in order
result=0
for name in "${names[@]}"; do
  cat "$work/$name/report.log"
  status=$(cat "$work/$name/status" 2>/dev/null || echo 1)
  [ "$status" -eq 0 ] || result=1
done
if [ "$result" -eq 0 ]; then
  echo "faults: every fault failed at its assertion: PASS"
else
  echo "faults: FAIL"
fi
exit $result
