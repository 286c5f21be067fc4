#!/usr/bin/env bash
# ============================================================================
# gate_sim.sh : testbench run on a netlist, two-state, with activity
# ============================================================================

set -uo pipefail

test=${1:-dense}
out=${GATE_SIM_OUT:-build/gatesim}
netlist=${GATE_SIM_NETLIST:-build/synth/lanes8/yangqin_lom.v}
cases=${GATE_SIM_CASES:-$PWD}
threads=${SIM_THREADS:-4}
seed=${SIM_SEED:-1}
phases=${GATE_SIM_ACTIVITY:-}
window=${GATE_SIM_WINDOW:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
macros=$flow_home/platforms/asap7/verilog
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Inputs
models=("$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
        "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
        "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
        "$macros/fakeram_256x64.v" "$macros/fakeram_256x128.v")
memory=mem
extra=()

# Activity runs
# The kit's SRAM view ORs a write into the old word. The workload writes
# some words more than once and fails on it, so activity runs take the
# bench's own SRAM models, which replace the word as the macro does.
if [ -n "$phases" ]; then
  [ -f "$window" ] || { echo "gate_sim: activity phases given without the window module GATE_SIM_WINDOW"; exit 1; }
  extra=("$(cd "$(dirname "$window")" && pwd)/$(basename "$window")")
  models=("${models[@]:0:5}" "$PWD/tb/models/fakeram_256x64.sv" "$PWD/tb/models/fakeram_256x128.sv")
  memory=memory
fi
for file in "$netlist" "${models[@]}" "${extra[@]}"; do
  [ -f "$file" ] || { echo "gate_sim: $file is missing"; exit 1; }
done
[ -d "$cases/tests/cases" ] || { echo "gate_sim: no case folder $cases/tests/cases"; exit 1; }

# Threshold flavours
# The kit's models are written for the RVT cells only. LVT and SLVT cells
# have the same function, so their names are mapped to RVT in a copy.
sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$out/netlist_rvt.v"
if grep -qE '_ASAP7_75t_(SL|L)\b' "$out/netlist_rvt.v"; then
  echo "gate_sim: cells of another flavour are left in the netlist copy"
  exit 1
fi

# SRAM contents at zero
# The kit's SRAM model ORs every write into the old word, so each macro must
# start from zero. The random start of two-state simulation would otherwise leave
# stray ones in every stored word.
instances=$(sed -nE 's/^ *fakeram_256x(64|128) +(\\[^ ]+) +\(.*/\2/p' "$out/netlist_rvt.v")
[ "$(echo "$instances" | grep -c .)" -eq 10 ] || { echo "gate_sim: expected 10 SRAM instances in the netlist"; exit 1; }
{
  echo "module gate_sim_zero;"
  echo "  initial begin"
  echo "    for (int word = 0; word < 256; word++) begin"
  while read -r instance; do
    echo "      yangqin_lom_tb.dut.$instance .$memory[word] = '0;"
  done <<< "$instances"
  echo "    end"
  echo "  end"
  echo "endmodule"
  echo "bind yangqin_lom_tb gate_sim_zero u_gate_sim_zero ();"
} > "$out/sram_zero.sv"

# File list
python3 - "$out/files.f" "$out/netlist_rvt.v" "$out/sram_zero.sv" "${extra[*]}" "${models[@]}" <<'EOF'
import json, sys
listing, netlist, zero, extra, *models = sys.argv[1:]
bench = json.load(open("design.json"))["bench"]
with open(listing, "w") as handle:
    for folder in bench["inc"]:
        handle.write(f"-I{folder}\n")
    for name in models + [netlist] + bench["files"] + [zero] + extra.split():
        handle.write(name + "\n")
EOF
[ $? -eq 0 ] || { echo "gate_sim: design.json could not be read"; exit 1; }

# Build, keyed on content
# Verilator's options give no -nospecify, and none is needed: the kit's
# specify blocks hold zero delays and no SDF is read, so every cell is
# zero-delay and no timing check fires.
options=(--binary --timing --x-initial unique --x-assign unique -Wno-fatal
         --timescale 1ns/1ps --top-module yangqin_lom_tb -j "$threads")

# The netlist's own nets start with an underscore, which Verilator leaves
# out of a trace unless told.
if [ -n "$phases" ]; then
  options+=(--trace-saif --trace-underscore)
fi
key=$( { poppy --version; echo "${options[@]}"; cat "$out/files.f"; grep -v "^-" "$out/files.f" | xargs cat; } \
       | sha256sum | cut -c 1-16)
if [ ! -f "$out/obj/stamp.$key" ]; then
  rm -rf "$out/obj"
  start=$(date +%s)
  poppy verilate "${options[@]}" -f "$out/files.f" -Mdir "$out/obj" > "$out/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -x "$out/obj/Vyangqin_lom_tb" ]; then
    tail -n 20 "$out/build.log"
    echo "gate_sim: build failed, exit $status"
    exit 1
  fi
  echo "gate_sim: built in $(( $(date +%s) - start )) s"
  touch "$out/obj/stamp.$key"
fi

# Run
# The bench reads its case from tests/cases below the working folder.
period=${GATE_SIM_PERIOD:-$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')}
log="$out/$test.log"
start=$(date +%s.%N)
(cd "$cases" && "$out/obj/Vyangqin_lom_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
   +test="$test" +period_ns="$period") > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)
if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
  printf 'FAIL  gate %-12s %7.1f s  exit %d, %s\n' "$test" "$seconds" "$status" "$last"
  exit 1
fi
printf 'PASS  gate %-12s %7.1f s\n' "$test" "$seconds"
[ -n "$phases" ] || exit 0

# Activity of each phase
# The same build and seed run the test again once for each phase. The
# window module starts the SAIF dump at the phase's start and ends the run
# at its end, because the dump is written only when the run ends.
for phase in $phases; do
  rm -f "$out/$phase.raw.saif" "$out/$phase.saif"
  (cd "$cases" && "$out/obj/Vyangqin_lom_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
     +test="$test" +period_ns="$period" +activity_window="$phase" +activity_file="$out/$phase.raw.saif") \
    > "$out/$phase.log" 2>&1 &
done
wait

# Verilator counts DURATION and T0 from time 0, not from the start of the
# dump, so both are cut to the window.
failed=0
for phase in $phases; do
  closed=$(sed -nE "s/^ACTIVITY close $phase (.*)/\1/p" "$out/$phase.log")
  opened=$(sed -nE "s/^ACTIVITY open $phase at ([0-9]+) ps$/\1/p" "$out/$phase.log")
  if [ -z "$closed" ] || [ -z "$opened" ] || [ ! -s "$out/$phase.raw.saif" ]; then
    printf 'FAIL  gate %-12s phase %s: no window or no dump, %s\n' "$test" "$phase" "$(tail -1 "$out/$phase.log")"
    failed=1
    continue
  fi
  if ! python3 - "$out/$phase.raw.saif" "$out/$phase.saif" "$opened" <<'EOF'
import re, sys
source, target, opened = sys.argv[1], sys.argv[2], int(sys.argv[3])
durations = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("(DURATION "):
            length = int(line.split()[1].rstrip(")")) - opened
            if length <= 0:
                sys.exit(f"gate_sim: window of {length} ps")
            line = f"(DURATION {length})\n"
            durations += 1
        elif "(T0 " in line:
            line = re.sub(r"\(T0 (\d+)\)", lambda match: f"(T0 {int(match.group(1)) - opened})", line)
            if "(T0 -" in line:
                sys.exit(f"gate_sim: T0 before the window in {line.strip()}")
        writer.write(line)
if durations != 1:
    sys.exit(f"gate_sim: {durations} DURATION lines in {source}")
EOF
  then
    printf 'FAIL  gate %-12s phase %s: the dump could not be cut to its window\n' "$test" "$phase"
    failed=1
    continue
  fi
  rm -f "$out/$phase.raw.saif"
  printf 'PASS  gate %-12s phase %s, %s\n' "$test" "$phase" "$closed"
done
exit $failed
