#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh : eqcheck job of a netlist against the RTL
# ============================================================================

set -euo pipefail

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the job runs in the real folder with its inputs one level down.
work=$(realpath -m "$EQUIV_WORK")
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

lib_args=()
for lib in $EQUIV_LIBS; do
  lib_args+=(--lib "$lib")
done
for module in ${EQUIV_BLACKBOX:-}; do
  lib_args+=(--blackbox "$module")
done

# Scan outputs are taken off both sides, since the chains exist only in the
# layout and the RTL ties them low.
gatesyn ref --top "$EQUIV_TOP" -G "LANES=$EQUIV_LANES" "${lib_args[@]}" \
  --remove-port scan_out --threads "$EQUIV_THREADS" \
  --findings "$work/in/reference.found" -o "$work/in/reference.v" \
  -f "$EQUIV_FILES" > "$work/reference.log" 2>&1 \
  || { tail -n 20 "$work/reference.log"; echo "eqcheck: the reference could not be written"; exit 4; }

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# A black box is written with its parameters, which the checker refuses,
# and the reference names the box without them.
python3 - "$EQUIV_NETLIST" "$work/in/netlist.v" ${EQUIV_BLACKBOX:-} <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
for module in sys.argv[3:]:
    text = re.sub(r"^(\s*" + module + r")\s+#\(.*?\)\s+", r"\1 ", text, flags=re.M)
head_end = text.index(");") + 2
head = re.sub(r"\s*,\s*scan_out\b|\bscan_out\s*,\s*", "", text[:head_end], count=1)
body, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text[head_end:], count=1)
if count != 1 or "scan_out" in head:
    sys.exit("scan_out was not found as an output of the netlist's top")
open(sys.argv[2], "w").write(head + body)
PYTHON

hints=()
if [[ -n "${EQUIV_HINTS:-}" ]]; then
  cp -r "$EQUIV_HINTS" "$work/in/hints"
  hints=("'in/hints'")
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# The netlist must agree whatever value an x of the RTL holds. The findings
# name one x, the default arm of the output buffer's TLAST flag write, which
# no input selects because its two conditions exclude each other.
libs_yaml=$(printf "'%s', " $EQUIV_LIBS)

# Mode reset compares both designs from a reset of both domains, so that a
# difference in states that no run reaches does not count.
mode=${EQUIV_MODE:-replace}
case $mode in
  replace) mode_yaml="mode: replace" ;;
  reset)   mode_yaml=$(printf 'mode: reset\nreset: {rst_n: 0, lite_rst_n: 0}\nreset_cycles: %s' "${EQUIV_RESET_CYCLES:-4}") ;;
  *)       echo "eqcheck: mode $mode is not run here"; exit 4 ;;
esac

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${libs_yaml%, }]
$mode_yaml
golden_x: free
coarse_cells: true
clock: ['clk', 'lite_clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*']
hints: [${hints[*]:-}]
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
case $status in
  0) echo "eqcheck: equivalent${EQUIV_MODE:+ in mode $mode} (golden_x free)" ;;
  1) echo "eqcheck: NOT equivalent, see $work/report.json" ;;
  2) echo "eqcheck: no answer (undecided or out of budget), see $work/report.json" ;;
  *) echo "eqcheck: could not run (exit $status), see $work/run.log" ;;
esac
exit $status
