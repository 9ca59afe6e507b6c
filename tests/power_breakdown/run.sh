#!/bin/sh
# ================================================================
# run.sh  Power breakdown on good and damaged sign-off data
# ================================================================
# usage: run.sh [GOOD_FOLDER [WORK_FOLDER]]

root=$(cd "$(dirname "$0")/../.." && pwd)
good=${1:-$root/build/signoff/spc_slice}
work=${2:-$root/build/power-test}
[ -d "$good" ] || { echo "FAIL no sign-off folder $good"; exit 1; }
good=$(cd "$good" && pwd)
script="$root/scripts/power_breakdown.py"
status=0
mkdir -p "$work"

# Good data
if python3 "$script" "$good" > "$work/good.rst" 2> "$work/good.err"; then
    echo "PASS good data: $(grep -c '^Total ' "$work/good.rst") tables with totals written"
else
    echo "FAIL good data: $(cat "$work/good.err")"
    status=1
fi
if [ ! -f "$good/power/instances.tsv" ]; then
    echo "FAIL no damaged copies: $good/power/instances.tsv is missing"
    exit 1
fi

# Damaged copies of instances.tsv beside links to the other files
damage() {
    case=$1
    folder="$work/$case"
    rm -rf "$folder"
    mkdir -p "$folder/power" "$folder/layout"
    for file in "$good"/power/*; do
        ln -s "$file" "$folder/power/$(basename "$file")"
    done
    rm -f "$folder/power/instances.tsv"
    ln -s "$good/layout/final.def" "$folder/layout/final.def"
    ln -s "$good/report.json" "$folder/report.json"
    if [ -f "$good/activity/activity.tcl" ]; then
        mkdir -p "$folder/activity"
        ln -s "$good/activity/activity.tcl" "$folder/activity/activity.tcl"
    else
        ln -s "$good/activity.tcl" "$folder/activity.tcl"
    fi
}

expect() {
    case=$1
    message=$2
    if python3 "$script" "$work/$case" > "$work/$case.rst" 2> "$work/$case.err"; then
        echo "FAIL $case: the breakdown passed"
        status=1
    elif grep -q "$message" "$work/$case.err"; then
        echo "PASS $case: $(cat "$work/$case.err")"
    else
        echo "FAIL $case: expected '$message', got: $(cat "$work/$case.err")"
        status=1
    fi
}

tsv="$good/power/instances.tsv"

damage truncated
head -n $(($(wc -l < "$tsv") - 2000)) "$tsv" > "$work/truncated/power/instances.tsv"
expect truncated "is not in instances.tsv"

damage corrupted
sed '1000s/\t[^\t]*$/\t0.0O1/' "$tsv" > "$work/corrupted/power/instances.tsv"
expect corrupted "instances.tsv:1000: cannot read"

damage inflated
awk -F '\t' -v OFS='\t' 'NR > 1 && $2 ~ /sdfxtp/ && !done { $6 = $6 + 0.001; done = 1 } { print }' \
    "$tsv" > "$work/inflated/power/instances.tsv"
expect inflated "limit 0.5%"

damage renamed
awk -F '\t' -v OFS='\t' 'NR > 1 && $1 ~ /^_[0-9]+_$/ && !done { $1 = "_renamed_"; done = 1 } { print }' \
    "$tsv" > "$work/renamed/power/instances.tsv"
expect renamed "missing from the netlist"

exit $status
