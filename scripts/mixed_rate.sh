#!/usr/bin/env bash
set -u

usage() {
    echo "usage: $0 [-m bench|paired|single|paced|shallow] [-q 'own both'] [-t num_tags] [-b bench_dir] [-j jobs] seed..." >&2
    exit 2
}

host=bench
layouts="own both"
tags=""
bench_dir=""
jobs=1
while getopts "m:q:t:b:j:" option; do
    case $option in
        m) host=$OPTARG ;;
        q) layouts=$OPTARG ;;
        t) tags=$OPTARG ;;
        b) bench_dir=$OPTARG ;;
        j) jobs=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[ $# -gt 0 ] || usage
seeds="$*"

cd "$(dirname "$0")/.." || exit 1

# build
sources="model/nfe_ref.sv tb/nfe_tb.sv $(ls rtl/*.v | tr '\n' ' ')"
if [ -n "$tags" ]; then
    bench_dir=${bench_dir:-build/mixed_rate_tags$tags}
    rtl_copy=$bench_dir.rtl
    mkdir -p "$rtl_copy"
    sed "s/^\( *parameter NUM_TAGS = \)[0-9]*$/\1$tags/" rtl/nfe.v > "$rtl_copy/nfe.new"
    if ! grep -q "^ *parameter NUM_TAGS = $tags$" "$rtl_copy/nfe.new"; then
        echo "mixed_rate: no NUM_TAGS parameter to set in rtl/nfe.v" >&2
        exit 1
    fi

    # the copy is replaced only when it changed, to avoid a rebuild
    if cmp -s "$rtl_copy/nfe.new" "$rtl_copy/nfe.v"; then
        rm "$rtl_copy/nfe.new"
    else
        mv "$rtl_copy/nfe.new" "$rtl_copy/nfe.v"
    fi
    sources="model/nfe_ref.sv tb/nfe_tb.sv $rtl_copy/nfe.v $(ls rtl/*.v | grep -v '^rtl/nfe\.v$' | tr '\n' ' ')"
fi
bench_dir=${bench_dir:-build/mixed_rate}
mkdir -p "$(dirname "$bench_dir")"
if ! nice make -s -f tb/bench.mk "$bench_dir/Vnfe_tb" BENCH_DIR="$bench_dir" BENCH_SOURCES="$sources"; then
    echo "mixed_rate: bench build failed" >&2
    exit 1
fi

# runs
log_dir=$bench_dir/mixed_rate_logs
mkdir -p "$log_dir"
rm -f "$log_dir/${host}"_*.log
for seed in $seeds; do
    for layout in $layouts; do
        echo "$seed $layout"
    done
done | xargs -P "$jobs" -n 2 sh -c '
    log=$0/$2_$4_$3.log
    start=$(date +%s.%N)
    nice timeout 1200 "$1/Vnfe_tb" +test=workload +period_ns=7.5 +seed=$3 +mixed_queues=$4 +mixed_host=$2 > "$log" 2>&1
    echo "wall $start $(date +%s.%N)" >> "$log"
' "$log_dir" "$bench_dir" "$host"

# figures, shown also for a run that fails in another part
failed=0
printf "%-6s %-6s %-7s %7s %7s  %s\n" seed layout host cycles wall_s result
for layout in $layouts; do
    values=""
    for seed in $seeds; do
        log=$log_dir/${host}_${layout}_$seed.log
        last=$(grep -v '^- ' "$log" | grep -v '^wall ' | tail -n 1)
        window=$(sed -n "s/^mixed, $layout queues: .* pages 16 to 112 in \([0-9]*\) cycles$/\1/p" "$log")
        wall=$(awk '/^wall / { printf "%.0f", $3 - $2 }' "$log")
        cycles=-
        if [ -n "$window" ]; then
            cycles=$(awk -v window="$window" 'BEGIN { printf "%.1f", window / 48 }')
            values="$values $cycles"
        fi
        result=pass
        if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log" || [ -z "$window" ]; then
            result="FAIL: $(grep -m 1 '^BENCH FAIL' "$log" | sed 's/^BENCH FAIL //')"
            [ "$result" != "FAIL: " ] || result="FAIL: no BENCH PASS or no figure"
            failed=$((failed + 1))
        fi
        printf "%-6s %-6s %-7s %7s %7s  %s\n" "$seed" "$layout" "$host" "$cycles" "$wall" "$result"
    done
    if [ -n "$values" ]; then
        echo "$values" | awk -v layout="$layout" -v host="$host" '{
            sum = 0; low = $1; high = $1
            for (i = 1; i <= NF; i++) { sum += $i; if ($i < low) low = $i; if ($i > high) high = $i }
            printf "%s, %s host: mean %.1f, min %.1f, max %.1f cycles for a read page and a write page over %d runs\n",
                layout, host, sum / NF, low, high, NF
        }'
    fi
done
if [ $failed -gt 0 ]; then
    echo "mixed_rate: $failed runs failed, logs in $log_dir" >&2
    exit 1
fi
