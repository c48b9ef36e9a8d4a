#!/bin/sh
# four-state run of paff_top in icarus on both cell variants, and two planted
# copies of the design that must be caught
set -u
cd "$(dirname "$0")/../.."
out=build/fourstate
run_us=${RUN_US:-200}
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "FAIL fourstate: iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "FAIL fourstate: vvp not found"; exit 1; }
start=$(date +%s)

python3 flow/filelist.py rtl/board.f > "$out/board.list" || exit 1
python3 flow/filelist.py rtl/silicon.f > "$out/silicon.list" || exit 1

# A planted copy has one reset assignment replaced by an empty statement and
# takes the place of its file in the board list. A statement that is no longer
# there leaves the copy unchanged, and the plant then fails.
plant() {
    name=$1 file=$2 statement=$3
    mkdir -p "$out/$name"
    copy="$out/$name/$(basename "$file")"
    sed "s|$statement|;|" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        echo "plant $name: line not found in $file" > "$out/$name.log"
        return 1
    fi
    sed "s|^$file\$|$copy|" "$out/board.list" > "$out/$name.list"
}

simulate() {
    name=$1 list=$2 time=$3
    rm -f "$out/$name.vvp" "$out/$name.rc"
    if iverilog -g2012 -o "$out/$name.vvp" -s fourstate_tb -c "$list" tests/fourstate/fourstate_tb.sv \
        > "$out/$name.build.log" 2>&1; then
        timeout 1200 vvp -n "$out/$name.vvp" +run_us="$time" > "$out/$name.log" 2>&1
        echo $? > "$out/$name.rc"
    else
        cp "$out/$name.build.log" "$out/$name.log"
        echo build > "$out/$name.rc"
    fi
}

plant plant_cke rtl/mem/paff_sdram_controller.sv "phy_cke <= 1'b0;" && planted_cke=1 || planted_cke=0
plant plant_mode rtl/host/paff_fifo_phy.sv "mode        <= MODE_IDLE;" && planted_mode=1 || planted_mode=0

simulate board "$out/board.list" "$run_us" &
simulate silicon "$out/silicon.list" "$run_us" &
{
    [ $planted_cke -eq 1 ] && simulate plant_cke "$out/plant_cke.list" 8
    [ $planted_mode -eq 1 ] && simulate plant_mode "$out/plant_mode.list" 8
} &
wait

failed=0

for variant in board silicon; do
    if [ "$(cat "$out/$variant.rc" 2>/dev/null)" = 0 ] && grep -q "^fourstate_tb: PASS" "$out/$variant.log"; then
        echo "PASS fourstate $variant"
    else
        echo "FAIL fourstate $variant (see $out/$variant.log)"
        grep "FAIL" "$out/$variant.log" | head -10
        failed=1
    fi
done

# a planted fault counts as caught only when the run fails on the planted signal
caught() {
    name=$1 expected=$2
    rc=$(cat "$out/$name.rc" 2>/dev/null)
    if [ -n "$rc" ] && [ "$rc" != 0 ] && [ "$rc" != build ] && grep -qF "FAIL $expected unknown" "$out/$name.log"; then
        echo "PASS fourstate $name caught ($expected)"
    else
        echo "FAIL fourstate $name not caught (see $out/$name.log)"
        failed=1
    fi
}

caught plant_cke sdram_cke
caught plant_mode "fifo phy mode"

echo "fourstate: $(($(date +%s) - start)) s"
exit $failed
