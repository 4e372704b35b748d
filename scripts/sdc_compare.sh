#!/bin/bash
# usage: sdc_compare.sh REFERENCE OUT_DIR JOBS DEF...
# Writes back every mode's constraints and the flow's, as the timer holds
# them on each DEF, from the constraints of REFERENCE (a commit, or a folder
# that holds a constraints/ folder) and from the
# working tree, with each flow setting that a release sets, and compares
# them line by line with comment lines left out. Prints "same" or the
# differences, and exits 1 on a difference or on any run that fails.
set -u
reference=$1
out=$(realpath -m "$2")
jobs=$3
shift 3
defs=()
for def in "$@"; do
	[ -f "$def" ] || { echo "sdc compare: missing $def"; exit 1; }
	defs+=("$(realpath "$def")")
done
root=$(pwd)

rm -rf "$out"
mkdir -p "$out/reference" "$out/sdc"
if [ -d "$reference" ]; then
	cp -r "$reference/constraints" "$out/reference/" || { echo "sdc compare: no constraints in $reference"; exit 1; }
else
	git archive "$reference" constraints | tar -x -C "$out/reference" || { echo "sdc compare: no constraints at $reference"; exit 1; }
fi
[ ${#defs[@]} -gt 0 ] || { echo "sdc compare: no DEF given"; exit 1; }

# one line a run: side, DEF index, file, clock_tree_built, shift_balance
for side in reference tree; do
	for index in "${!defs[@]}"; do
		for file in im2c_func_A im2c_func_B im2c_shift im2c_flow; do
			for built in 0 1; do
				echo "$side $index $file $built 0"
				[ $file = im2c_flow ] && echo "$side $index $file $built 1"
			done
		done
	done
done > "$out/runs.txt"

run() {
	side=$1 index=$2 file=$3 built=$4 balance=$5
	name=$out/sdc/$index.$file.built$built.balance$balance.$side
	dir=$root
	[ $side = reference ] && dir=$out/reference
	balance_env=()
	[ $balance = 1 ] && balance_env=(SDC_SHIFT_BALANCE=1)
	(cd "$dir" && env "${balance_env[@]}" DEF=${defs[$index]} SDC=constraints/$file.sdc \
		SDC_CLOCK_TREE_BUILT=$built OUT=$name.sdc openroad -exit -no_splash "$root/scripts/resolved_sdc.tcl" \
		> "$name.log" 2>&1) && [ -s "$name.sdc" ] || echo "failed $name"
}
export -f run
export out root
export DEFS="${defs[*]}"
failed=$(while read -r line; do echo "$line"; done < "$out/runs.txt" | \
	xargs -P "$jobs" -L 1 bash -c 'defs=($DEFS); run "$@"' _)
if [ -n "$failed" ]; then
	echo "sdc compare: $failed"
	exit 1
fi

status=0
count=0
while read -r side index file built balance; do
	[ $side = tree ] || continue
	base=$out/sdc/$index.$file.built$built.balance$balance
	count=$((count + 1))
	if ! diff <(grep -v '^#' $base.reference.sdc) <(grep -v '^#' $base.tree.sdc) > $base.diff; then
		echo "sdc compare: $(basename $base) differs ($(grep -c '^[<>]' $base.diff) lines, $base.diff)"
		status=1
	fi
done < "$out/runs.txt"
[ $status = 0 ] && echo "sdc compare: same, $count pairs"
exit $status
