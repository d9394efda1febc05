#!/bin/bash
# Trial of the engine clock tree on a placed database: tree, legalization, insertion delay and
# skew at ss (tests/clock/check_clock_tree.tcl) and clock pin slew at ss, with placement estimates.
# flow/scripts/tree_trial/run.sh PLACED_ODB OUT_PREFIX [VAR=VALUE ...]
# The figures are placement estimates, for comparing trees on one placement, not sign-off's.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
export TREE_IN=$1 TREE_OUT=$2.odb
prefix=$2
shift 2
[ $# -gt 0 ] && export "$@"
export FLOW_VIEWS=${FLOW_VIEWS:-$root/build/flow/views} FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
openroad -no_splash -exit -threads 2 flow/scripts/tree_trial/build_tree.tcl > "$prefix.build.log" 2>&1 \
  || { echo "tree trial: build failed, see $prefix.build.log"; exit 1; }
status=0
ODB=$TREE_OUT CORNER=slow MODE=func openroad -no_splash -exit -threads 2 tests/clock/check_clock_tree.tcl \
  > "$prefix.check.log" 2>&1 || status=1
openroad -no_splash -exit -threads 2 flow/scripts/tree_trial/slew.tcl > "$prefix.slew.log" 2>&1 \
  || { echo "tree trial: slew report failed, see $prefix.slew.log"; exit 1; }
grep "^clock tree" "$prefix.build.log"
grep -E "^(sram|gated|ungated) |^(PASS|FAIL)" "$prefix.check.log"
grep "^tree trial:" "$prefix.slew.log" || { echo "tree trial: no slew line in $prefix.slew.log"; exit 1; }
exit $status
