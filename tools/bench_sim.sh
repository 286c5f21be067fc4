#!/usr/bin/env bash
# ============================================================================
# bench_sim.sh : runs the top-level testbench in poppy
# ============================================================================

# Arguments: optional run names (test=NAME or NAME); default every run in
# design.json. Runs from the project root, four-state, with the bench's own
# SRAM and clock gate models. A run passes only when poppy exits 0 and the
# log ends in BENCH PASS.
set -uo pipefail

out=${BENCH_SIM_OUT:-build/bench_sim}
threads=${SIM_THREADS:-4}
seed=${SIM_SEED:-1}
mkdir -p "$out/logs"

# File list and runs from design.json
python3 - "$out" <<'EOF'
import json, sys
out = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
models = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv", "tb/models/icg_cell.sv"]
with open(f"{out}/files.f", "w") as handle:
    handle.write("--timescale 1ns/1ps\n")
    for folder in ["rtl", "tb"] + design["inc"] + bench["inc"]:
        handle.write(f"-I{folder}\n")
    for name in models + design["files"] + bench["files"]:
        handle.write(name + "\n")
with open(f"{out}/runs.txt", "w") as handle:
    period = design["clocks"][0]["period_ns"]
    for plusargs in bench["plusargs"]:
        handle.write(f"{plusargs} +period_ns={period}\n")
EOF
[ $? -eq 0 ] || { echo "bench_sim: design.json could not be read"; exit 1; }

passed=0
failed=0
while read -r line; do
  [ -n "$line" ] || continue
  name=$(echo "$line" | sed 's/ +period_ns=.*//; s/+//g; s/ /,/g')
  if [ $# -gt 0 ]; then
    wanted=0
    for pick in "$@"; do
      [ "$name" = "$pick" ] || [ "$name" = "test=$pick" ] || [[ "$name" == "$pick",* ]] || [[ "$name" == "test=$pick",* ]] && wanted=1
    done
    [ $wanted -eq 1 ] || continue
  fi
  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim -f "$out/files.f" --top yangqin_lom_tb --seed "$seed" --threads "$threads" \
        --cache "$out/cache" $line > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^\s*$' "$log" | grep -v '^\[poppy\]' | tail -1)
  if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    printf 'PASS  %-28s %6.1f s\n' "$name" "$seconds"
    passed=$((passed + 1))
  else
    printf 'FAIL  %-28s %6.1f s  exit %d, %s\n' "$name" "$seconds" "$status" "$last"
    failed=$((failed + 1))
  fi
done < "$out/runs.txt"

if [ $((passed + failed)) -eq 0 ]; then
  echo "bench_sim: no run matched"
  exit 1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
