#!/bin/bash
# usage: tb/checks.sh [bank_writes|faults]
set -u
cd "$(dirname "$0")/.."
out=build/checks
mode="${1:-bank_writes}"
failed=0

build() {
  local name="$1"
  local rtl="$2"
  shift 2
  local files
  files=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl/', 1) for f in json.load(open('design.json'))['files']))")
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "${THREADS:-3}" -O1 \
      --Mdir "$out/$name" --prefix Vbench --top-module fpa_tb -o bench \
      rtl/models/fakeram_256x64.v rtl/models/ICGx1_ASAP7_75t_L.v $files \
      tb/fpa_model_pkg.sv tb/fpa_monitor_pkg.sv tb/fpa_tb.sv "$@" > "$out/$name.log" 2>&1; then
    echo "CHECKS FAIL: $name does not build, see $out/$name.log"
    exit 1
  fi
}

# run NAME EXPECT PLUSARGS...: EXPECT is pass or fail
run() {
  local name="$1"
  local expect="$2"
  shift 2
  local log="$out/$name.$(echo "$*" | tr -c 'a-z0-9=_\n' '_').log"
  "$out/$name/bench" "$@" +period_ns=0.909 > "$log" 2>&1
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  [ -n "$verdict" ] || verdict="BENCH FAIL no verdict, see $log"
  local figure
  figure=$(grep -E '^FIGURE index_map_writes' "$log")
  echo "$name $*: ${verdict:0:200}${figure:+ ($figure)}"
  case "$expect:$verdict" in
    pass:"BENCH PASS") ;;
    fail:"BENCH FAIL"*) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

mkdir -p "$out"
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
probe=tb/fpa_index_write_probe.sv

if [ "$mode" = "bank_writes" ]; then
  eco/apply.sh > "$out/apply.log" 2>&1 || { echo "CHECKS FAIL: eco/apply.sh, see $out/apply.log"; exit 1; }
  build base rtl "$probe"
  build eco build/eco/rtl "$probe"
  for revision in base eco; do
    for plusargs in "${runs[@]}"; do
      # the run's own revision is replaced, because the check follows it everywhere
      run "$revision" pass ${plusargs//+revision=eco/} +revision=$revision +bank_writes
    done
  done
elif [ "$mode" = "faults" ]; then
  # mutate LABEL FILE FROM TO: a copy of the RTL with one line changed
  mutate() {
    rm -rf "$out/$1_rtl"
    cp -R rtl "$out/$1_rtl"
    sed -i "s/$3/$4/" "$out/$1_rtl/$2"
    if cmp -s "rtl/$2" "$out/$1_rtl/$2"; then
      echo "CHECKS FAIL: the $1 fault did not change rtl/$2"
      exit 1
    fi
  }

  # an eviction read that also writes, as signoff's mutant of service_write in bank 6
  mutate service_write fpa_index_banks.v \
    'wire        write_next = by_service ? service_write : by_drain;' \
    "wire        write_next = by_service ? (g == 6 ? 1'b1 : service_write) : by_drain;"

  # a room count one low whenever two of entries 6 to 8 are pending
  mutate room_count fpa_writeback_buffer.v \
    '(group_least\[8\*h+i\] & group_least\[8\*h+4+j\])' \
    "(((8*h+i) == 10 ? 1'b0 : group_least[8*h+i]) \\& group_least[8*h+4+j])"

  build base rtl "$probe"
  build service_write "$out/service_write_rtl" "$probe"
  build room_count "$out/room_count_rtl"
  build no_probe rtl
  run service_write fail +test=workload +bank_writes
  run base fail +test=workload +revision=eco +bank_writes
  run base fail +test=workload +bank_writes +corrupt_index_write=1000
  run no_probe fail +test=workload +bank_writes
  run room_count fail +test=pileup
elif [ "$mode" = "compact" ]; then
  # the compact derivative's RTL (make rtl-compact writes it) on every run of
  # the bench with the ECO revision's model, and its index-map bank writes on
  # the workload against those of the ECO revision's RTL, applied afresh here
  compact_rtl="${COMPACT_RTL:-build/compact/rtl}"
  [ -f "$compact_rtl/fpa.v" ] || { echo "CHECKS FAIL: no derivative RTL in $compact_rtl (make rtl-compact)"; exit 1; }
  eco/apply.sh -d "$out/eco_reference_source" > "$out/apply_reference.log" 2>&1 \
    || { echo "CHECKS FAIL: eco/apply.sh, see $out/apply_reference.log"; exit 1; }
  build compact "$compact_rtl" "$probe"
  build eco_reference "$out/eco_reference_source/rtl" "$probe"
  for plusargs in "${runs[@]}"; do
    run compact pass ${plusargs//+revision=eco/} +revision=eco +bank_writes
  done
  run eco_reference pass +test=workload +revision=eco +bank_writes
  compact_writes=$(grep -h '^FIGURE index_map_writes' "$out"/compact._test=workload_*.log | awk '{print $3}')
  eco_writes=$(grep -h '^FIGURE index_map_writes' "$out"/eco_reference._test=workload_*.log | awk '{print $3}')
  if [ -z "$compact_writes" ] || [ "$compact_writes" != "$eco_writes" ]; then
    echo "index-map bank writes on the workload: derivative ${compact_writes:-none}, ECO revision ${eco_writes:-none}"
    failed=$((failed + 1))
  else
    echo "index-map bank writes on the workload: derivative $compact_writes, equal to the ECO revision's"
  fi
else
  echo "usage: tb/checks.sh [bank_writes|faults|compact]"
  exit 2
fi

if [ "$failed" -ne 0 ]; then
  echo "CHECKS FAIL: $failed runs did not give the expected verdict ($mode)"
  exit 1
fi
echo "CHECKS PASS ($mode)"
