#!/usr/bin/env bash
set -u -o pipefail

level=$1
flow_dir=$2
work_dir=$3
clocks=$4
boxes=$5
EQUIV=${EQUIV:-eqcheck}
SYNTH=${SYNTH:-gatesyn}
EQUIV_THREADS=${EQUIV_THREADS:-8}
EQUIV_WALL=${EQUIV_WALL:-3600}
SCAN_OUTPUTS=${SCAN_OUTPUTS:-scan_out}

fail() {
    echo "equiv $level: FAIL ($1)"
    exit 1
}

# The checker refuses paths through links, so the work folder is the resolved one
mkdir -p "$work_dir" || fail "no work folder"
work=$(realpath "$work_dir")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# LAST NETLIST
# The final netlist counts only if it is newer than the placed one
netlist=$flow_dir/place.v
if [[ -f $flow_dir/final.v && $flow_dir/final.v -nt $flow_dir/place.v ]]; then
    netlist=$flow_dir/final.v
fi
[[ -f $netlist ]] || fail "no netlist $netlist"
stages=$flow_dir/synth/stages
[[ -f $stages/hints.lec ]] || fail "no synthesis stages in $stages"
echo "equiv $level: $netlist against the RTL"

# LIBRARIES
lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libs=("$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
for vt in RVT LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    for group in SIMPLE AO OA; do
        libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
    done
done
libs+=("$lib_dir/fakeram_256x128.lib")

# REFERENCE
# The level's RTL, or the file list named by EQUIV_RTL_LIST for a patched copy
if [[ -n ${EQUIV_RTL_LIST:-} ]]; then
    cp "$EQUIV_RTL_LIST" "$work/in/files.f" || fail "no file list $EQUIV_RTL_LIST"
else
    python3 flow/rtl_files.py "$level" "$work/in/files.f"
fi
ref_options=(--top "$level" --threads "$EQUIV_THREADS")
for lib in "${libs[@]}"; do ref_options+=(--lib "$lib"); done
for box in $boxes; do ref_options+=(--blackbox "$box"); done
for port in $SCAN_OUTPUTS; do ref_options+=(--remove-port "$port"); done
$SYNTH ref "${ref_options[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
    -f "$work/in/files.f" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; fail "reference not written"; }

# CANDIDATE
# Scan outputs leave both designs, and fill and tap cells leave the netlist
remove_ports=()
for port in $SCAN_OUTPUTS; do remove_ports+=(--remove-port "$port"); done
python3 tools/equiv/prepare_netlist.py "$netlist" "$work/in/net.v" --top "$level" "${remove_ports[@]}" \
    || fail "netlist not prepared"
cp -r "$(realpath "$stages")" "$work/in/stages"

# JOB
quoted() { local out=() word; for word in "$@"; do out+=("'$word'"); done; local IFS=,; echo "[${out[*]}]"; }
read -r -a clock_list <<< "$clocks"
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: $(quoted "${libs[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clock_list[@]}")"
    # With two clocks the pulse and crossing guards are off, and the crossings go unchecked
    if (( ${#clock_list[@]} > 1 )); then echo "control_rule: off"; fi
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_WALL"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# PROOF
start=$(date +%s)
(cd "$work" && $EQUIV --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
tail -5 "$work/run.log"

case $status in
    0) echo "equiv $level: PASS in ${seconds} s ($work/run.log)"; exit 0 ;;
    1) fail "not equivalent after ${seconds} s, see $work/run.log" ;;
    2) fail "no answer after ${seconds} s, see $work/run.log" ;;
    *) fail "exit $status after ${seconds} s, see $work/run.log" ;;
esac
