#!/bin/sh
# ================================================================
# equiv.sh  Placed netlist of a level against its RTL
# ================================================================
set -eu

level=$1
root=$(pwd)
build=$(realpath "${BUILD_ROOT:-build}")/$level
work=${EQUIV_WORK:-$build/equiv}
lib_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ----------------------------------------------------------------
# Level
# ----------------------------------------------------------------
rtl=${EQUIV_RTL:-$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")}
case $level in
    spc_slice) clocks="clk" ;;
    *)         clocks="clk sc_clk" ;;
esac

# eqcheck refuses links and inputs in its working folder, so it runs
# in a real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# ----------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------
libs="--lib $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib"
for lib in ${EQUIV_MACRO_LIBS:-}; do
    libs="$libs --lib $(realpath "$lib")"
done
options=""
for setting in ${EQUIV_PARAMS:-}; do
    options="$options -G $setting"
done
for setting in ${EQUIV_DEFINES:-}; do
    options="$options -D $setting"
done
for module in ${EQUIV_BLACKBOXES:-}; do
    options="$options --blackbox $module"
done

# Scan outputs are tied low in the RTL and driven by the chains in the
# netlist, so both sides lose them.
gatesyn ref --top "$level" $libs $options --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $rtl > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

python3 - "${EQUIV_NETLIST:-$build/place.v}" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("equiv: no scan_out output in the placed netlist")
open(sys.argv[2], "w").write(text)
EOF

cp -r "${EQUIV_STAGES:-$build/synth/stages}" "$work/in/stages"

# ----------------------------------------------------------------
# Job
# ----------------------------------------------------------------
liberty="'$lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib'"
for lib in ${EQUIV_MACRO_LIBS:-}; do
    liberty="$liberty, '$(realpath "$lib")'"
done
clock_list=$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")
control=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    # With several clocks the pulse guards stay off; glitches and the
    # crossings are then left to the crossing check.
    control="control_rule: off"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
constants: {scan_en: 0}
ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1']
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
$control
EOF

# ----------------------------------------------------------------
# Proof
# ----------------------------------------------------------------
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
cd "$root"
if [ $status -ne 0 ]; then
    echo "equiv: $level placed netlist not proved equal to the RTL (exit $status)"
    exit 1
fi
echo "equiv: $level placed netlist proved equal to the RTL"
