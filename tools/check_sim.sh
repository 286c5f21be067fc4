#!/usr/bin/env bash
# ============================================================================
# check_sim.sh : runs a sign-off check's testbench in poppy
# ============================================================================

# Usage: check_sim.sh NAME OUT TOP FILELIST [PLUSARGS...]
# The run passes only when poppy exits 0 and the log holds the line
# "NAME PASS" and no line "NAME FAIL".
set -uo pipefail

[ $# -ge 4 ] || { echo "check_sim: usage: check_sim.sh NAME OUT TOP FILELIST [PLUSARGS...]"; exit 1; }
name=$1
out=$2
top=$3
list=$4
shift 4
threads=${SIM_THREADS:-4}
seed=${SIM_SEED:-1}

command -v poppy > /dev/null || { echo "check_sim: poppy is not on PATH"; exit 1; }
[ -f "$list" ] || { echo "check_sim: no file list $list"; exit 1; }
while read -r file; do
  case "$file" in
    ""|-*|+*) ;;
    *) [ -f "$file" ] || { echo "check_sim: $file is missing"; exit 1; } ;;
  esac
done < "$list"
mkdir -p "$out"

# Cell models run without their specify blocks, which hold zero delays only.
log="$out/$name.log"
start=$(date +%s)
timeout "${SIM_TIMEOUT:-1800}" poppy sim -f "$list" --top "$top" --seed "$seed" --threads "$threads" \
  --cache "$out/cache" -nospecify "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(PASS|FAIL) ' "$log"
if [ $status -eq 0 ] && grep -qx "$name PASS" "$log" && ! grep -q "$name FAIL" "$log"; then
  echo "check_sim: $name passed in $seconds s, log $log"
  exit 0
fi
grep -iE '^(error|fatal)|: error' "$log" | head -n 20
[ $status -eq 124 ] && echo "check_sim: $name timed out"
echo "check_sim: $name failed in $seconds s (exit $status), log $log"
exit 1
