#!/bin/sh
# ================================================================
# simulate.sh  One four-state simulation of a testbench
# ================================================================
set -eu

if [ $# -lt 3 ]; then
    echo "usage: simulate.sh TOP LOG SOURCE..." >&2
    exit 2
fi
top=$1
log=$2
shift 2

# ----------------------------------------------------------------
# Options
# ----------------------------------------------------------------
options="--top $top --seed ${SIM_SEED:-1} --threads ${SIM_THREADS:-1}"
for define in ${SIM_DEFINES:-}; do
    options="$options -D$define"
done
for folder in ${SIM_INCDIRS:-}; do
    options="$options -I$folder"
done

# Kit cells, in netlists and behind the RTL's clock gates, run on the
# kit's functional models without timing. Flops and latches keep a
# delay of 1 ns, because clock buffers and gates of zero delay would
# otherwise let a capture race its own clock.
if [ "${SIM_CELLS:-0}" = 1 ]; then
    models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
    options="$options -nospecify -DFUNCTIONAL -DUNIT_DELAY=#1 $models/primitives.v $models/sky130_fd_sc_hd.v"
fi

# ----------------------------------------------------------------
# Start state
# ----------------------------------------------------------------
# Design descriptions ask for a start state in Verilator's plusargs
# (+verilator+rand+reset+2 +verilator+seed+7). A start of that kind is given
# here to every register of SIM_DUT, which then runs in two states.
start=
start_seed=${SIM_SEED:-1}
for argument in "$@"; do
    case $argument in
        +verilator+rand+reset+0) start=0 ;;
        +verilator+rand+reset+1) start=1 ;;
        +verilator+rand+reset+2) start=random ;;
        +verilator+seed+*)       start_seed=${argument#+verilator+seed+} ;;
    esac
done
if [ -n "$start" ]; then
    if [ -z "${SIM_DUT:-}" ]; then
        echo "simulate.sh: a start state is asked for, but SIM_DUT names no module" >&2
        exit 2
    fi
    [ "$start" = random ] && start=random:$start_seed
    options="$options --two-state=$start --two-state-module $SIM_DUT"
fi

# ----------------------------------------------------------------
# Run
# ----------------------------------------------------------------
# The simulator exits 1 on $error, $fatal or a failed assertion. Its
# own messages go to SIM_MESSAGES where that is set, so that the log
# ends with the testbench's last line.
mkdir -p "$(dirname "$log")"
status=0
if [ -n "${SIM_MESSAGES:-}" ]; then
    poppy sim $options "$@" > "$log" 2> "$SIM_MESSAGES" || status=$?
else
    poppy sim $options "$@" > "$log" 2>&1 || status=$?
fi
if [ $status -ne 0 ]; then
    tail -20 "$log"
    [ -z "${SIM_MESSAGES:-}" ] || grep -v warning "$SIM_MESSAGES" | tail -10
    echo "simulate.sh: $top ended with status $status"
fi
exit $status
