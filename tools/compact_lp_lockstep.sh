#!/bin/bash
# usage: compact_lp_lockstep.sh FILES_F OUT_DIR all|until-fail
# Runs the lockstep bench of release 2.1 against release 1.1 in the
# simulator: once from zeros with a power-up state outside the idle rules,
# twice from a random start, and once in test mode from zeros, with clk_a at
# LOCKSTEP_PERIOD_NS when it is set (the bench's default otherwise). The
# verdict goes to OUT_DIR/verdict: pass, fail RUNS, caught RUN, survived or
# error. A run that crashes, hangs or prints no verdict is an error, never a
# pass or a catch.
set -u

files=$1
out_dir=$2
mode=$3
run_limit_s=${LOCKSTEP_RUN_LIMIT_S:-300}
accesses=${LOCKSTEP_ACCESSES:-500}
period_arg=""
[ -z "${LOCKSTEP_PERIOD_NS:-}" ] || period_arg="+period_ns=$LOCKSTEP_PERIOD_NS"

verdict() {
	echo "$*" > "$out_dir/verdict"
	echo "$*"
	exit 0
}

mkdir -p "$out_dir"
rm -f "$out_dir/verdict" "$out_dir/runs.log"
[ -s "$files" ] || verdict "error no file list $files"
while read -r name; do
	[ -f "$name" ] || verdict "error missing file $name"
done < "$files"

failed=""
for run in "zero 1" "random 2" "random 3" "test 4"; do
	set -- $run
	start=$1
	seed=$2
	log=$out_dir/$start-$seed.log
	if [ "$start" = zero ]; then
		options="--two-state=0"
		plusargs="+zero_start"
	elif [ "$start" = test ]; then
		options="--two-state=0"
		plusargs="+test_mode"
	else
		options="--two-state=random:$seed"
		plusargs=""
	fi
	timeout "$run_limit_s" poppy sim -f "$files" --timescale 1ns/1ps --top im2c_lockstep_tb --threads 1 \
		--seed "$seed" $options --two-state-module im2c --two-state-module r11_im2c \
		+seed="$seed" +accesses="$accesses" $plusargs $period_arg > "$log" 2>&1
	status=$?
	if [ $status -eq 124 ]; then
		result="hang"
	elif grep -q '^LOCKSTEP PASS' "$log" && ! grep -q '^LOCKSTEP FAIL' "$log"; then
		result="pass"
	elif grep -q '^LOCKSTEP FAIL' "$log"; then
		result="fail"
	else
		verdict "error run $start-$seed printed no verdict (exit $status), see $log"
	fi
	echo "$start-$seed: $result" >> "$out_dir/runs.log"
	if [ "$result" != pass ]; then
		first=$(grep -m 1 '^LOCKSTEP mismatch\|^LOCKSTEP FAIL' "$log" | cut -c 1-200)
		[ "$result" = hang ] && first="no end within $run_limit_s s"
		[ "$mode" = until-fail ] && verdict "caught $start-$seed: $first"
		failed="$failed $start-$seed"
	fi
done

[ "$mode" = until-fail ] && verdict "survived"
[ -z "$failed" ] || verdict "fail$failed"
verdict "pass"
