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
# Run
# ----------------------------------------------------------------
mkdir -p "$(dirname "$log")"
status=0
poppy sim $options "$@" > "$log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
    tail -20 "$log"
    echo "simulate.sh: $top ended with status $status"
fi
exit $status
