#!/usr/bin/env bash
# =============================================================================
# bench.sh
# Builds the top-level testbench and runs every test
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=designs/spc_top.json
work=${BENCH_DIR:-build/bench}
jobs=${BENCH_JOBS:-4}

# ----------------------------------------------------------------------------
# Sources and runs from the design description
# ----------------------------------------------------------------------------

mapfile -t rtl < <(python3 -c "import json; [print(f) for f in json.load(open('$design'))['files']]")
mapfile -t bench < <(python3 -c "import json; [print(f) for f in json.load(open('$design'))['bench']['files']]")
mapfile -t runs < <(python3 -c "import json; [print(p) for p in json.load(open('$design'))['bench']['plusargs']]")
top=$(python3 -c "import json; print(json.load(open('$design'))['bench']['top'])")
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")

# ----------------------------------------------------------------------------
# Kit cell models
# ----------------------------------------------------------------------------

# The clock gate is modelled from its Liberty function (a latch open while
# CLK is low). The kit's gate-level model gates one cycle early in
# Verilator, where an event-driven simulator and the sign-off build agree.
mkdir -p "$work"
cat > "$work/cells.sv" <<'CELLS'
module sky130_fd_sc_hd__sdlclkp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
CELLS

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique \
  --top-module "$top" --Mdir "$work/obj" -o bench \
  -Itb "$work/cells.sv" \
  "${rtl[@]}" tb/models/*.sv "${bench[@]}" > "$work/build.log" 2>&1 || {
    grep -m 5 '%Error' "$work/build.log" || tail -20 "$work/build.log"
    echo "bench: build failed, see $work/build.log"
    exit 1
  }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$work/${name//[^A-Za-z0-9=,_.-]/_}.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 120 "$work/obj/bench" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
  millis=$(( ($(date +%s%N) - start) / 1000000 ))
  # the verdict is the last line before the simulator's own closing lines
  last=$(sed -n '/^- .*: Verilog \$finish/q; /^- S i m u l a t i o n/q; /^FIGURE /d; /^ *$/d; p' "$log" | tail -n 1)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-40s %s %6d ms  %s\n' "$name" "$verdict" "$millis" "$(grep '^FIGURE' "$log" | grep -v cycles | tr '\n' ' ')"
done

exit $failed
