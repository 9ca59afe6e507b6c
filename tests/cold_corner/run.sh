#!/bin/sh
# ================================================================
# run.sh  Cold corner analysis on good and damaged inputs
# ================================================================
# usage: run.sh GOOD_FOLDER WORK_FOLDER
# The session's inputs come from the environment, as make gives them,
# with COLD_RUN the command that runs one session.

good=$1
work=$2
[ -s "$good/summary.txt" ] || { echo "FAIL no cold corner run in $good"; exit 1; }
good=$(cd "$good" && pwd)
[ -n "$COLD_RUN" ] || { echo "FAIL no COLD_RUN given"; exit 1; }
[ -n "$COLD_CORNERS" ] || { echo "FAIL no COLD_CORNERS given"; exit 1; }
corner=${COLD_CORNERS%% *}
status=0
rm -rf "$work"
mkdir -p "$work"

# Summary of a folder of links to the good run, with one file changed
copy() {
    folder="$work/$1"
    mkdir -p "$folder"
    for file in "$good"/*.setup.txt "$good"/*.period.tsv "$good"/sram_scaling.txt; do
        ln -s "$file" "$folder/$(basename "$file")"
    done
}

summary() {
    SUMMARY=1 CHECK_DIR="$work/$1" tclsh scripts/cold_corner.tcl > "$work/$1.log" 2>&1
}

expect() {
    case=$1
    message=$2
    if summary "$case"; then
        echo "FAIL $case: the summary passed"
        status=1
    elif grep -q "^FAIL .*$message" "$work/$case.log"; then
        echo "PASS $case: $(grep -m 1 '^FAIL' "$work/$case.log")"
    else
        echo "FAIL $case: expected '$message', got: $(tail -1 "$work/$case.log")"
        status=1
    fi
}

# Good run
copy good
if summary good; then
    echo "PASS good run: $(grep -c '^level ' "$work/good/summary.txt") corner tables written"
else
    echo "FAIL good run: $(grep -m 1 '^FAIL' "$work/good.log")"
    status=1
fi

# Parasitics file missing from one session, which the same session
# with the file present passes
report=${corner}_slice_func.setup.txt
CHECK_DIR="$work/session_good" COLD_LEVEL=slice CORNER=$corner MODE=func \
    $COLD_RUN > "$work/session_good.log" 2>&1
if [ $? -ne 0 ]; then
    echo "FAIL good session: $(grep -m 1 '^FAIL\|Error' "$work/session_good.log")"
    status=1
fi
CHECK_DIR="$work/spef_missing" COLD_LEVEL=slice CORNER=$corner MODE=func SLICE_SPEF="$work/spef_missing.spef" \
    $COLD_RUN > "$work/spef_missing.log" 2>&1
if [ $? -eq 0 ]; then
    echo "FAIL spef_missing: the session passed"
    status=1
elif grep -q "^FAIL missing file $work/spef_missing.spef" "$work/spef_missing.log"; then
    echo "PASS spef_missing: $(grep -m 1 '^FAIL' "$work/spef_missing.log")"
else
    echo "FAIL spef_missing: expected a missing file, got: $(tail -1 "$work/spef_missing.log")"
    status=1
fi

# Report cut off inside its first path
copy truncated
rm "$work/truncated/$report"
head -n 20 "$good/$report" > "$work/truncated/$report"
expect truncated "ends inside the path"

# Report with a line cut short
copy unparsed
rm "$work/unparsed/$report"
sed '5s/.*/Path Gro/' "$good/$report" > "$work/unparsed/$report"
cmp -s "$good/$report" "$work/unparsed/$report" && { echo "FAIL unparsed: nothing was changed"; status=1; }
expect unparsed "unparsed line: Path Gro"

# Period table of one session missing
copy unread
rm "$work/unread/${corner}_flat_shift.period.tsv"
expect unread "unread report .*${corner}_flat_shift.period.tsv"

exit $status
