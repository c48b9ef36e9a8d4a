#!/bin/sh
# line coverage of rtl/ by the cases of the top-level testbench, board cells
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
out=${COVERAGE_OUT:-$root/build/coverage}
design=${DESIGN_LIST:-rtl/board.f}
cases=${CASES:-$root/build/cases}
jobs=${JOBS:-3}
case_timeout=${CASE_TIMEOUT:-900}
mkdir -p "$out"
for tool in verilator verilator_coverage python3; do
    command -v $tool >/dev/null || { echo "FAIL coverage: $tool not found"; exit 1; }
done
ls "$cases"/*/analyzed.txt >/dev/null 2>&1 || { echo "FAIL coverage: no generated cases in $cases"; exit 1; }
start=$(date +%s)

# The testbench's own build with line coverage and the hook added through the
# design list, because its make file takes no extra flags. The hook writes the
# counts of a case when the testbench calls final on the model.
cat > "$out/design.f" <<LIST
--coverage-line
-f $design
tests/coverage/coverage_hook.sv
tests/coverage/coverage_hook.cpp
LIST
make -C tests/tb device BUILD="$out/tb" DESIGN_LIST="$out/design.f" JOBS="$jobs" > "$out/build.log" 2>&1
[ -x "$out/tb/device/tb" ] || { echo "FAIL coverage: testbench did not build (see $out/tb/device/build.log)"; exit 1; }
echo "coverage build: $(($(date +%s) - start)) s"

# cases
rm -rf "$out/data" "$out/results"
mkdir -p "$out/data" "$out/results"
"$out/tb/device/tb" --list --cases "$cases" | grep -v '^self_' | grep -v '^full_' > "$out/cases.txt"
xargs -P "$jobs" -I{} sh -c "timeout $case_timeout $out/tb/device/tb --case {} --cases $cases \
    +coverage_file=$out/data/{}.dat > $out/results/{}.txt 2>&1; true" < "$out/cases.txt"
tests/tb/summary.sh "$out/results" > "$out/summary.txt"
tail -1 "$out/summary.txt"
missing=0
while read -r name; do
    [ -s "$out/data/$name.dat" ] || { echo "no coverage data from $name (crashed or timed out)"; missing=1; }
done < "$out/cases.txt"

# merge and report
verilator_coverage --write "$out/merged.dat" "$out"/data/*.dat || { echo "FAIL coverage: merge failed"; exit 1; }
verilator_coverage -write-info "$out/merged.info" "$out/merged.dat" || { echo "FAIL coverage: info export failed"; exit 1; }
rm -rf "$out/annotated"
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" | grep -i "total coverage"
python3 tests/coverage/report.py "$out/merged.info" > "$out/report.txt"
status=$?
cat "$out/report.txt"
echo "coverage: $(($(date +%s) - start)) s"
[ $missing -eq 0 ] || { echo "FAIL coverage: data missing from some cases"; exit 1; }
exit $status
