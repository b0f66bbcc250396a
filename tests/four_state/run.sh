#!/bin/bash
# four-state reset check in Icarus: no control output may be unknown after reset
set -euo pipefail
cd "$(dirname "$0")/../.."
rtl="${FOUR_STATE_RTL:-rtl}"
out=build/four_state
[ "$rtl" = rtl ] || out=build/four_state_eco
out="${FOUR_STATE_OUT:-$out}"
mkdir -p "$out"
iverilog -g2012 -o "$out/sim.vvp" -s fpa_reset_x_tb \
  tests/four_state/fpa_reset_x_tb.v "$rtl"/*.v rtl/models/*.v
vvp -n "$out/sim.vvp" "$@" | tee "$out/sim.log"
grep -q "^FOUR-STATE PASS" "$out/sim.log"
