#!/bin/bash
# Proves eco/scripts/backoff_select.sv equal to the select of ECO layout 7 for all inputs (yosys sat
# on a miter, kit cells read with their Liberty functions), then checks that a wrong select fails.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
prove() {
  yosys -q -p "read_liberty -ignore_miss_func $lib; read_verilog -sv $root/tests/cases/eco/backoff_select_nor4.sv $1; \
    flatten; proc; opt_clean; miter -equiv -flatten -make_assert backoff_select_nor4 $2 miter; \
    sat -verify -prove-asserts miter" >/dev/null 2>&1
}
if ! prove "$root/eco/scripts/backoff_select.sv" backoff_select; then
  echo "select_equiv: FAIL, eco/scripts/backoff_select.sv differs from the reference"
  exit 1
fi
if prove "$root/tests/cases/eco/backoff_select_unswapped.sv" backoff_select_unswapped; then
  echo "select_equiv: FAIL, the wrong select was not told apart"
  exit 1
fi
echo "select_equiv: PASS (equal to the reference; the wrong select fails)"
