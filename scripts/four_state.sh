#!/usr/bin/env bash
set -u

work=${FOUR_STATE_WORK:-build/checks/four_state}
log=$work/simulation.log
time_limit=${FOUR_STATE_SECONDS:-600}

fail() {
    echo "four-state: FAIL ($1)"
    exit 1
}

# INPUTS
for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
design=${DESIGN_JSON:-design.json}
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $design) \
    || fail "$design not read"
for file in $models $rtl tests/four_state_tb.sv; do
    [ -f $file ] || fail "$file missing"
done

# BUILD
# FUNCTIONAL selects the SRAM models' plain view, which does not reach the memory through the
# delayed signals of timing checks.
rm -rf $work
mkdir -p $work
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o $work/four_state.vvp \
    tests/four_state_tb.sv $rtl $models > $work/compile.log 2>&1 \
    || { tail -20 $work/compile.log; fail "compilation failed, see $work/compile.log"; }

# RUN
start=$SECONDS
timeout $time_limit vvp -n $work/four_state.vvp > $log 2>&1
status=$?
[ $status -eq 124 ] && fail "no result within $time_limit s"
result=$(grep -E '^FOUR_STATE (PASS|FAIL)' $log | tail -1)
grep -v "^FOUR_STATE\|\$finish called" $log | head -20
[ -n "$result" ] || fail "simulation ended without a result (exit $status), see $log"
echo "$result"
case $result in
    "FOUR_STATE PASS"*) [ $status -eq 0 ] || fail "vvp exit status $status" ;;
    *) fail "see $log" ;;
esac
echo "four-state: PASS ($((SECONDS - start)) s)"
