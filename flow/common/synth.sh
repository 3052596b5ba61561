#!/usr/bin/env bash
set -euo pipefail

level=$1
shift
work=build/$level/orfs
mkdir -p build/$level/reports build/$level/logs

orfs() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
    WORK_HOME="$PWD/$work" \
    NUM_CORES="${NUM_CORES:-6}" \
    "$@"
}

# One call a step: do-yosys reads what do-yosys-canonicalize writes, and neither names the
# other as a prerequisite, so one call under a parent make's job server (make -j) can start
# both at once, and do-yosys then stops on the missing canonical RTLIL.
orfs "$@" do-yosys-canonicalize
orfs "$@" do-yosys

results=$work/results/asap7/$level/base
cp "$results/1_2_yosys.v" build/$level/1_synth.v
cp "$work/reports/asap7/$level/base/synth_stat.txt" build/$level/reports/synth_stat.txt
cp "$work/logs/asap7/$level/base/1_2_yosys.log" build/$level/logs/synth.log
