#!/bin/bash
# usage: eco_bench.sh DESIGN RTL_DIR TB_DIR OUT_DIR all|until-fail
# Each run gets +period_ns of the design's first clock, or ECO_BENCH_PERIOD_NS
# when it is set. The verdict goes to OUT_DIR/verdict: pass, fail RUNS,
# caught RUN, survived or error. A build that fails, a crash, a run without a
# verdict and a missing file are errors, never a pass or a catch.
set -u

design=$1
rtl_dir=$2
tb_dir=$3
out_dir=$4
mode=$5
run_limit_s=${ECO_BENCH_RUN_LIMIT_S:-300}
make_cmd=${MAKE:-make}

verdict() {
	echo "$*" > "$out_dir/verdict"
	echo "$*"
	exit 0
}

mkdir -p "$out_dir"
rm -f "$out_dir/verdict"
[ -f "$design" ] || verdict "error no design description $design"
[ -d "$rtl_dir" ] || verdict "error no RTL folder $rtl_dir"
[ -d "$tb_dir" ] || verdict "error no bench folder $tb_dir"

# design and bench files by name from the given folders
python3 - "$design" "$rtl_dir" "$tb_dir" > "$out_dir/files.f" <<'EOF' || verdict "error cannot read $design"
import json, os, sys
design, rtl_dir, tb_dir = sys.argv[1:4]
d = json.load(open(design))
for name in d["files"]:
    print(os.path.join(rtl_dir, os.path.basename(name)))
for name in sorted(os.listdir(os.path.join(tb_dir, "models"))):
    print(os.path.join(tb_dir, "models", name))
for name in d["bench"]["files"]:
    print(os.path.join(tb_dir, os.path.basename(name)))
EOF
python3 -c "import json, sys; d = json.load(open(sys.argv[1])); b = d['bench']; \
	print(b['top']); print(d['clocks'][0]['period_ns']); print(b.get('timescale') or '1ns/1ps')" \
	"$design" > "$out_dir/bench.txt" || verdict "error cannot read $design"
top=$(sed -n 1p "$out_dir/bench.txt")
period=${ECO_BENCH_PERIOD_NS:-$(sed -n 2p "$out_dir/bench.txt")}
timescale=$(sed -n 3p "$out_dir/bench.txt")
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
	"$design" > "$out_dir/runs.txt" || verdict "error cannot read $design"
[ -s "$out_dir/runs.txt" ] || verdict "error no bench runs in $design"
# a mutant of the new logic is likeliest caught by the newest runs
if [ "$mode" = until-fail ]; then
	tac "$out_dir/runs.txt" > "$out_dir/order.txt"
else
	cp "$out_dir/runs.txt" "$out_dir/order.txt"
fi
while read -r name; do
	[ -f "$name" ] || verdict "error missing file $name"
done < "$out_dir/files.f"

obj=$out_dir/obj
rm -rf "$obj"
verilator --cc --exe --main --timing -Wno-fatal --timescale "$timescale" --top-module "$top" \
	-Mdir "$obj" -f "$out_dir/files.f" -o "$top" > "$out_dir/verilate.log" 2>&1 \
	|| verdict "error verilation failed, see $out_dir/verilate.log"
$make_cmd -C "$obj" -f V$top.mk -f "$PWD/tools/eco_bench_objects.mk" > "$out_dir/build.log" 2>&1 \
	|| verdict "error build failed, see $out_dir/build.log"
[ -x "$obj/$top" ] || verdict "error no bench executable in $obj"

index=0
failed=""
while read -r plusargs; do
	index=$((index + 1))
	log=$out_dir/run$index.log
	echo "$plusargs" > "$log.cmd"
	timeout "$run_limit_s" "$obj/$top" $plusargs +period_ns=$period > "$log" 2>&1
	status=$?
	last=$(grep -v '^- ' "$log" | tail -n 1)
	if [ $status -eq 124 ]; then
		result="hang"
	elif [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
		result="pass"
	elif grep -q 'BENCH FAIL\|%Error\|Assertion failed\|\$error' "$log" && [ $status -lt 128 ]; then
		result="fail"
	else
		verdict "error run '$plusargs' crashed or printed no verdict (exit $status), see $log"
	fi
	echo "$plusargs: $result" >> "$out_dir/runs.log"
	if [ "$result" != pass ]; then
		first=$(grep -m 1 'BENCH FAIL\|%Error\|Assertion failed' "$log" | cut -c 1-200)
		[ "$result" = hang ] && first="no end within $run_limit_s s"
		if [ "$mode" = until-fail ]; then
			verdict "caught '$plusargs': $first"
		fi
		failed="$failed '$plusargs'"
	fi
done < "$out_dir/order.txt"

if [ "$mode" = until-fail ]; then
	verdict "survived"
fi
[ -z "$failed" ] || verdict "fail$failed"
verdict "pass"
