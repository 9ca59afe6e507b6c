#!/bin/sh
# ================================================================
# mutant_equiv.sh  Mutated RTL of a level against its RTL
# ================================================================
set -eu

level=$1
mutant=$2
root=$(pwd)
rules=$root/tests/cases/mutant_$mutant.sed
work=${MUTANT_WORK:-$(realpath "${BUILD_ROOT:-build}")/mutants}/$level-$mutant
kit=$PDK_ROOT/sky130A/libs.ref
cell_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
started=$(date +%s)

[ -f "$rules" ] || { echo "mutant_equiv: no $rules"; exit 1; }

# ----------------------------------------------------------------
# Level
# ----------------------------------------------------------------
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")
case $level in
    spc_slice)
        clocks="'clk'"
        resets="{rst_n: 0}"
        libs=$cell_lib
        ;;
    spc_top)
        clocks="'clk', 'sc_clk'"
        resets="{rst_n: 0, sc_rst_n: 0}"
        libs="$cell_lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
              $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
              $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
        ;;
    *)
        echo "mutant_equiv: unknown level $level"
        exit 1
        ;;
esac

# Inputs held in the proof beside scan_en, with the reason
holds="scan_en: 0"
case $mutant in
    left_key)
        # u_slice0 of the top ties left_in to empty words
        for bit in $(seq 0 47); do
            holds="$holds, 'left_in[$bit]': 0"
        done
        ;;
esac
case $level in
    spc_top) holds="$holds, test_mode: 0" ;;
esac

# The checker refuses links and inputs in its working folder, so it
# runs in a real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in" "$work/rtl"
work=$(realpath "$work")

# ----------------------------------------------------------------
# Mutated copy of the RTL
# ----------------------------------------------------------------
mutated=""
changed=0
for file in $rtl; do
    copy=$work/rtl/$(basename "$file")
    sed -f "$rules" "$file" > "$copy"
    if ! cmp -s "$file" "$copy"; then
        changed=$((changed + 1))
        diff "$file" "$copy" >> "$work/mutation.diff" || true
    fi
    mutated="$mutated $copy"
done
if [ $changed -eq 0 ]; then
    echo "mutant_equiv: $mutant changes no file of $level"
    exit 1
fi

# ----------------------------------------------------------------
# Reference of the RTL and gate netlist of the mutated copy
# ----------------------------------------------------------------
lib_options=""
for lib in $libs; do
    lib_options="$lib_options --lib $lib"
done
gatesyn ref --top "$level" $lib_options -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
    $rtl > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Word cells of the mutated copy go down to Yosys's gate cells, with
# the constant loads of asynchronous resets made plain resets. Reads
# past the end of a word give x, which the checker refuses in a gate
# netlist, so they read 0, one of the values that the reference allows.
yosys_libs=""
for lib in $libs; do
    yosys_libs="$yosys_libs read_liberty -lib $lib;"
done
TMPDIR=/tmp yosys -q -l "$work/mutant.log" -p "$yosys_libs
    read_slang --ignore-assertions -top $level $mutated;
    hierarchy -top $level; proc; flatten; opt_clean; opt_dff -nodffe -nosdff; setundef -zero;
    memory_map; techmap; opt_clean; write_verilog -noexpr -noattr $work/in/mutant.v" \
    || { tail -20 "$work/mutant.log"; exit 1; }

# ----------------------------------------------------------------
# Job
# ----------------------------------------------------------------
liberty=""
for lib in $libs; do
    liberty="$liberty${liberty:+, }'$lib'"
done
control=""
case $level in
    # With two clocks the pulse guards stay off, as in the netlist proof
    spc_top) control="control_rule: off" ;;
esac

# Both resets come from synchroniser flops, so each ends after a clock
# edge and never at one (race: hold).
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/mutant.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$liberty]
mode: reset
reset: $resets
race: hold
reset_cycles: ${MUTANT_RESET_CYCLES:-4}
golden_x: free
coarse_cells: true
fine_cells: both
clock: [$clocks]
constants: {$holds}
threads: ${THREADS:-4}
budget_wall_s: ${MUTANT_WALL_S:-1800}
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
cd "$root"
seconds=$(( $(date +%s) - started ))
grep 'Verdict:' "$work/run.log" | sed 's/.*\] //' > "$work/verdict.txt" || true
if [ $status -ne 0 ]; then
    tail -3 "$work/run.log"
    echo "mutant_equiv: $mutant not proved equal on $level (exit $status, $seconds s)"
    exit 1
fi
echo "mutant_equiv: $mutant proved equal on $level after reset, in $seconds s"
