#!/bin/bash
# usage: fast_bench.sh FILES_F RUNS_TXT OUT_DIR PERIOD_NS|none
# Runs the testbench in the simulator once for each line of plusargs in
# RUNS_TXT, with +period_ns=PERIOD_NS added last (none: the bench's default).
# The design runs in two states from zeros, as in the sign-off's bench runs.
# Each run's log is OUT_DIR/runN.log and its plusargs OUT_DIR/runN.log.cmd;
# OUT_DIR/runs.log gives each result and time, and OUT_DIR/verdict is pass,
# fail RUNS or error. A crash, a hang and a run without a verdict are errors.
set -u

files=$1
runs=$2
out_dir=$3
period=$4
run_limit_s=${FAST_BENCH_RUN_LIMIT_S:-300}

verdict() {
	echo "$*" > "$out_dir/verdict"
	echo "$*"
	exit 0
}

mkdir -p "$out_dir"
rm -f "$out_dir"/run*.log "$out_dir"/run*.log.cmd "$out_dir/runs.log" "$out_dir/verdict"
[ -s "$files" ] || verdict "error no file list $files"
[ -s "$runs" ] || verdict "error no runs in $runs"
while read -r name; do
	[ -f "$name" ] || verdict "error missing file $name"
done < "$files"
period_arg=""
[ "$period" = none ] || period_arg="+period_ns=$period"

index=0
failed=""
errors=""
while read -r plusargs; do
	index=$((index + 1))
	log=$out_dir/run$index.log
	echo "$plusargs $period_arg" > "$log.cmd"
	start=$(date +%s%N)
	timeout "$run_limit_s" poppy sim -f "$files" --top im2c_tb --threads 1 --build-threads 1 --two-state=0 --two-state-module im2c \
		$plusargs $period_arg > "$log" 2>&1 < /dev/null
	status=$?
	tenths=$(( ($(date +%s%N) - start) / 100000000 ))
	last=$(tail -n 1 "$log")
	if [ $status -eq 124 ]; then
		result="hang"
	elif [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^ERROR\|Assertion failed' "$log"; then
		result="pass"
	elif grep -q 'BENCH FAIL' "$log" && [ $status -lt 128 ]; then
		result="fail"
	else
		result="error"
	fi
	printf '%s: %s, exit %d, %d.%d s\n' "$plusargs" "$result" "$status" $((tenths / 10)) $((tenths % 10)) | tee -a "$out_dir/runs.log"
	case $result in
		pass) ;;
		fail | hang) failed="$failed '$plusargs'" ;;
		*) errors="$errors '$plusargs'" ;;
	esac
done < "$runs"

[ -z "$errors" ] || verdict "error no verdict from$errors"
[ -z "$failed" ] || verdict "fail$failed"
verdict "pass"
