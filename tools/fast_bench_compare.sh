#!/bin/bash
# usage: fast_bench_compare.sh poppy|verilator|switch UNPATCHED_DIR PATCHED_DIR
# Compares the logs of the unpatched and the patched testbench, run for run,
# and exits 1 unless every log pair and the list of results are the same.
#   poppy: runN.log byte for byte, and runs.log without the run times
#   verilator: runN.log without the simulator's closing lines, which begin
#     with "- " and give the $finish line of the bench and the wall time, and
#     runs.log as it is
#   switch: every run_*.log, negative_*.log and .tchk, with each folder's
#     name replaced by one word, and with the bench's file and line dropped
#     from the simulator's $error line (the patch moves that line), and the
#     judged summary lines of the two make logs in UNPATCHED_DIR.log and
#     PATCHED_DIR.log
set -u

kind=$1
unpatched=$2
patched=$3

case $kind in
	poppy) pattern='run[0-9]*.log' ;;
	verilator) pattern='run[0-9]*.log' ;;
	switch) pattern='run_*.log negative_*.log run_*.tchk negative_*.tchk' ;;
	*) echo "fast_bench_compare: unknown kind $kind"; exit 1 ;;
esac

# $1 log, $2 its folder
normal() {
	case $kind in
		poppy) cat "$1" ;;
		verilator) grep -v '^- ' "$1" ;;
		switch) sed -e "s|$2/|SWITCH_DIR/|g" \
			-e 's|^ERROR: [^ ]*im2c_switch_netlist_tb\.sv:[0-9]*: |ERROR: im2c_switch_netlist_tb.sv: |' "$1" ;;
	esac
}

# $1 log, $2 its folder: lines that normal() drops or rewrites
changed() {
	case $kind in
		poppy) echo 0 ;;
		verilator) grep -c '^- ' "$1" ;;
		switch) grep -c -e "$2/" -e '^ERROR: [^ ]*im2c_switch_netlist_tb\.sv:[0-9]*: ' "$1" ;;
	esac
}

names=$(cd "$unpatched" 2> /dev/null && ls $pattern 2> /dev/null | sort -V)
other=$(cd "$patched" 2> /dev/null && ls $pattern 2> /dev/null | sort -V)
if [ -z "$names" ]; then
	echo "fast_bench_compare: no logs in $unpatched"
	exit 1
fi
if [ "$names" != "$other" ]; then
	echo "fast_bench_compare: $unpatched and $patched hold different logs"
	exit 1
fi

same=0
total=0
left=0
for name in $names; do
	total=$((total + 1))
	lines=$(wc -l < "$unpatched/$name")
	dropped=$(( $(changed "$unpatched/$name" "$unpatched") + $(changed "$patched/$name" "$patched") ))
	left=$((left + dropped))
	if diff <(normal "$unpatched/$name" "$unpatched") <(normal "$patched/$name" "$patched") > "$patched/$name.diff"; then
		same=$((same + 1))
		rm -f "$patched/$name.diff"
		echo "$kind $name: same ($lines lines, $dropped left out or rewritten in the two)"
	else
		echo "$kind $name: differs"
		head -n 6 "$patched/$name.diff"
	fi
done

# the results
status=0
case $kind in
	poppy) diff <(sed 's/, [0-9]*\.[0-9] s$//' "$unpatched/runs.log") <(sed 's/, [0-9]*\.[0-9] s$//' "$patched/runs.log") \
		|| { echo "$kind: the results differ"; status=1; } ;;
	verilator) diff "$unpatched/runs.log" "$patched/runs.log" || { echo "$kind: the results differ"; status=1; } ;;
	switch) diff <(grep '^S[SF] seed [0-9]*: ' "$unpatched.log") <(grep '^S[SF] seed [0-9]*: ' "$patched.log") \
		|| { echo "$kind: the judged runs differ"; status=1; }
		test "$(grep -c '^S[SF] seed [0-9]*: ' "$unpatched.log")" -gt 0 \
		|| { echo "$kind: no judged run in $unpatched.log"; status=1; } ;;
esac
echo "$kind: $same of $total logs the same, $left lines left out or rewritten"
[ $same -eq $total ] && [ $status -eq 0 ]
