#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${1:-build}
seed=${2:-1}
pnr_limit=${PNR_LIMIT:-150}

# The release is named by RELEASE or by the changelog's newest heading, and a
# record of that name already committed stops it here.
release=$(python3 tools/release_record.py name --changelog CHANGELOG.md ${RELEASE:+--release "$RELEASE"}) || exit 1
record=runs/release-$release.md
excerpts=runs/release-$release

# The coverage, netlist and four-state scripts write into build/ whatever BUILD
# says, so a release in another folder would mix two builds.
if [ "$build" != build ]; then
    echo "release: the build folder must be build, not $build"
    exit 1
fi

# clean start
if [ -n "$(git status --porcelain)" ]; then
    echo "release: the work tree is not clean"
    git status --short | head -20
    exit 1
fi
if [ -n "$(ls -A build 2>/dev/null)" ]; then
    echo "release: the build folder build/ is not empty"
    exit 1
fi

# the steps run their own make, apart from the options and jobserver of a calling one
unset MAKEFLAGS MFLAGS

log=build/release
mkdir -p "$log"
commit=$(git rev-parse HEAD)
echo "$commit" > "$log/commit.txt"
{
    yosys -V
    nextpnr-ecp5 --version 2>&1 | head -1
    ecppack --version 2>&1 | grep -m1 Version
    verilator --version
    iverilog -V 2>&1 | head -1
} > "$log/tools.txt" 2>&1
printf 'step\texit\tstart\tseconds\tlog\tnote\n' > "$log/steps.tsv"
echo "release: $release at commit $commit, logs in $log, record in $record"

step() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    echo "release: $name started at $(date -u +%H:%M:%S)"
    "$@" > "$log/$name.log" 2>&1
    local status=$?
    printf '%s\t%s\t%s\t%s\t%s\t\n' "$name" "$status" "$(date -u -d "@$start" +%FT%TZ)" \
        "$(($(date +%s) - start))" "$name.log" >> "$log/steps.tsv"
    echo "release: $name exited $status after $(($(date +%s) - start)) s"
    return $status
}

skip() {
    printf '%s\t-\t\t\t\t%s\n' "$1" "$2" >> "$log/steps.tsv"
    echo "release: $1 not run, $2"
}

# Synthesis folds VERSION into logic, so the design is elaborated in Icarus
# with the range that the test step gave to synthesis, and prints it.
read_version() {
    local range
    range=$(sed -n 's/.* BUILD=build PARAMETERS="-G SEARCH_RELEASE=\([0-9]*\)" .*/\1/p' "$log/test.log" | sort -u)
    if [ -z "$range" ] || [ "$(echo "$range" | wc -l)" -ne 1 ]; then
        echo "version: no single SEARCH_RELEASE in the synthesis command of $log/test.log"
        return 1
    fi
    echo "version: synthesis with SEARCH_RELEASE=$range"
    python3 flow/filelist.py rtl/board.f > "$log/version.list" || return 1
    cat > "$log/version_probe.sv" <<'PROBE'
module version_probe;
    initial begin
        $display("version: VERSION %08h", paff_top.host.VERSION);
        $finish;
    end
endmodule
PROBE
    if ! iverilog -g2012 -o "$log/version.vvp" -s paff_top -s version_probe -P paff_top.SEARCH_RELEASE="$range" \
        -c "$log/version.list" "$log/version_probe.sv" > "$log/version.build.log" 2>&1; then
        echo "version: no VERSION, the design did not elaborate (see $log/version.build.log)"
        return 1
    fi
    vvp -n "$log/version.vvp" | grep '^version: '
}

bitstreams() {
    make bitstream SEED="$seed" || return 1
    if make bitstream BUILD=build/repeat SEED="$seed"; then
        python3 tools/release_record.py compare build/bitstream/paff_top.bit build/repeat/bitstream/paff_top.bit \
            "build/pnr/seed$seed/paff_top.config" "build/repeat/pnr/seed$seed/paff_top.config"
    else
        echo "compare: not run, the repeated run of seed $seed left no routed configuration"
    fi
}

# short steps
step test make -j6 test
tested=$?
step version read_version &
step model make model &
step fourstate make fourstate &
wait
command -v rumur > /dev/null && echo "rumur $(rumur --version 2>&1 | head -1)" >> "$log/tools.txt"

# Long steps side by side: five place-and-route runs, the eight full-length
# cases, then three jobs for the coverage cases and the netlist build.
# They take the synthesis and the short cases of the test step, so make is
# told not to remake them under the running jobs.
if [ $tested -ne 0 ]; then
    for name in seeds repeat bitstream full coverage netlist; do
        skip $name "the test command failed, which builds the netlist and the short cases this step needs"
    done
else
    # Seeds 1 to 8, each of which must meet every check with the memory clock's margin floor.
    # Beside the full-length cases each nextpnr runs slower than alone, so its limit is 150 min
    # here against 90 for make seeds.
    step seeds env PNR_LIMIT="$pnr_limit" make -o synth seeds SEED="$seed" SEEDS8=1 ALL_SEEDS_MUST_MEET=1 &
    seeds_job=$!
    # the outer limit lies above the one that pnr.sh puts on nextpnr, so that its result line is written first
    step repeat env NETLIST=build/synth/paff_top.trimmed.json PNR_LIMIT="$pnr_limit" \
        timeout --kill-after=60 "${REPEAT_LIMIT:-$(((pnr_limit + 10) * 60))}" flow/pnr.sh build/repeat "$seed" &
    repeat_job=$!
    # `full_ring` on the board cells sets the length of the run (3 h 44 min in the release of 2.0,
    # and it was still running after 4 h 46 min beside eight seeds in the first launch of 2.1). It
    # and the ring case on the silicon cells keep the normal priority beside the place-and-route
    # runs, and the sequence cases, coverage and the netlist smoke test, which end long before it,
    # run at a lower one.
    step full env JOBS=6 OTHERS_NICE=10 make -o cases full &
    {
        step coverage nice -n 10 env JOBS=3 BUILD_JOBS=3 make -o cases coverage
        step netlist nice -n 10 env BUILD_JOBS=3 make -o cases -o synth netlist-smoke
    } &
    wait $seeds_job
    wait $repeat_job

    # clocks of the seeds that nextpnr stopped on a missed clock
    for folder in build/pnr/seed* build/repeat/pnr/seed*; do
        if [ -d "$folder" ] && [ ! -e "$folder/timing.txt" ] && [ -s "$folder/report.json" ]; then
            python3 flow/timing.py --allow-fail "$folder/report.json" "$folder/nextpnr.log" \
                > "$folder/timing-allow-fail.txt" 2>&1
        fi
    done

    step bitstream bitstreams
    wait
fi

# the record, with what the steps left in the work tree
{
    echo "head $(git rev-parse HEAD)"
    git status --porcelain
} > "$log/tree.txt"
python3 tools/release_record.py record --release "$release" --build build --out "$record" --excerpts "$excerpts" \
    --changelog CHANGELOG.md
status=$?
case $status in
    0) echo "release: $release passed at $commit, record in $record" ;;
    3) echo "release: $release failed at $commit, record in $record" ;;
    *) echo "release: no record written" ;;
esac
exit $status
