#!/bin/bash
# The directed backoff runs on one revision: they must pass on the ECO RTL and fail on the base
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

revision=${1:?usage: run_backoff.sh eco|base}
out=build/eco_rtl/backoff_$revision
case $revision in
  eco)
    design=build/eco_rtl/design.json
    defines=+define+SWR_BACKOFF_ECO
    [ -f "$design" ] || { echo "backoff: $design is missing, run make eco-rtl first"; exit 1; } ;;
  base)
    design=design.json
    defines= ;;
  *)
    echo "backoff: unknown revision $revision"
    exit 1 ;;
esac
rm -rf "$out"
mkdir -p "$out"

files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
models="tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module swr_engine_tb $defines \
  -Mdir "$out/obj" $models $files $bench -o swr_tb > "$out/build.log" 2>&1 \
  || { echo "backoff: $revision build failed, see $out/build.log"; exit 1; }

# The base revision ignores the CTRL write, so every interval stays T and the check of interval 1
# (2T) is the first to fail there.
status=0
for test in backoff backoff_cap backoff_edges; do
  "$out/obj/swr_tb" +test=$test +period_ns=12.195 > "$out/$test.log" 2>&1 || true
  failure=$(grep -m 1 "BENCH FAIL" "$out/$test.log" || true)
  if [ $revision = eco ]; then
    if [ -z "$failure" ] && ! grep -qx "BENCH PASS" "$out/$test.log"; then
      failure="no BENCH PASS"
    fi
    if [ -z "$failure" ] && grep -q "%Error" "$out/$test.log"; then
      failure=$(grep -m 1 "%Error" "$out/$test.log")
    fi
    if [ -z "$failure" ]; then
      echo "backoff: $test passes on the ECO RTL"
      grep "^backoff:" "$out/$test.log" | sed 's/^/  /'
    else
      echo "backoff: $test fails on the ECO RTL: $failure, see $out/$test.log"
      status=1
    fi
  elif echo "$failure" | grep -q "interval 1 is"; then
    echo "backoff: $test fails on the base RTL as it must: $failure"
  else
    echo "backoff: $test did not fail on interval 1 of the base RTL (${failure:-it passed}), see $out/$test.log"
    status=1
  fi
done
exit $status
