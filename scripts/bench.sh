#!/usr/bin/env bash
# =============================================================================
# bench.sh
# Runs every test of the top-level testbench on the RTL
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=${BENCH_DESIGN:-designs/spc_top.json}
work=${BENCH_DIR:-build/bench}
seconds=${BENCH_TIMEOUT:-120}

# ----------------------------------------------------------------------------
# Sources and runs from the design description
# ----------------------------------------------------------------------------

mapfile -t rtl < <(python3 -c "import json; [print(f) for f in json.load(open('$design'))['files']]")
mapfile -t bench < <(python3 -c "import json; [print(f) for f in json.load(open('$design'))['bench']['files']]")
mapfile -t runs < <(python3 -c "import json; [print(p) for p in json.load(open('$design'))['bench']['plusargs']]")
if [[ -n "${BENCH_RUNS:-}" ]]; then
  mapfile -t runs <<< "$BENCH_RUNS"
fi
if [[ -n "${BENCH_EXTRA_RUNS:-}" ]]; then
  mapfile -t extra <<< "$BENCH_EXTRA_RUNS"
  runs+=("${extra[@]}")
fi
models=${BENCH_MODELS:-tb/models}
top=$(python3 -c "import json; print(json.load(open('$design'))['bench']['top'])")
dut=$(python3 -c "import json; print(json.load(open('$design'))['top'])")
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")

[[ ${#runs[@]} -gt 0 ]] || { echo "bench: no runs in $design"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Every run is built and simulated on its own, with the kit's cell models
# behind the RTL's clock gates and inverters. A run passes when the
# simulator ends without error and the testbench's last line is BENCH PASS.
mkdir -p "$work"
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$work/${name//[^A-Za-z0-9=,_.-]/_}.log"
  start=$(date +%s%N)
  status=0
  # shellcheck disable=SC2086
  SIM_CELLS=1 SIM_DUT="$dut" SIM_THREADS="${BENCH_THREADS:-1}" SIM_MESSAGES="${log%.log}.messages" SIM_DEFINES="${BENCH_DEFINES:-}" \
    timeout "$seconds" tools/simulate.sh "$top" "$log" \
    "${rtl[@]}" "$models"/*.sv "${bench[@]}" $plusargs "+period_ns=$period" > /dev/null || status=$?
  millis=$(( ($(date +%s%N) - start) / 1000000 ))

  last=$(grep -v '^ *$' "$log" | tail -n 1 || true)
  if [[ $status -eq 0 && "$last" == "BENCH PASS" ]] && ! grep -q '^BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-52s %s %6d ms  %s\n' "$name" "$verdict" "$millis" \
    "$(grep '^FIGURE' "$log" | grep -v '^FIGURE cycles ' | cut -d' ' -f2- | tr '\n' ' ' || true)"
  if [[ $verdict == FAIL ]]; then
    grep -m 3 '^ERROR\|^BENCH FAIL' "$log" | sed 's/^/    /' || true
    if [[ $status -ne 0 ]]; then
      echo "    the simulator ended with status $status, see ${log%.log}.messages"
    fi
    echo "    see $log"
  fi
done

exit $failed
