#!/usr/bin/env bash
# Samples the machine's memory and that of one process tree until the tree's root ends.
# Usage: scripts/memory_log.sh PID LOG [SECONDS]
set -euo pipefail

root=$1
log=$2
interval=${3:-30}

# SAMPLES
echo "# written by scripts/memory_log.sh for process $root and its children, every $interval s" > "$log"
echo -e "time\tused_mb\tavailable_mb\tswap_used_mb\ttree_rss_mb\ttree_processes" >> "$log"
while kill -0 "$root" 2> /dev/null; do
  read -r total available swap_total swap_free < <(awk '
    /^MemTotal:/ { total = $2 } /^MemAvailable:/ { available = $2 }
    /^SwapTotal:/ { swap_total = $2 } /^SwapFree:/ { swap_free = $2 }
    END { print total, available, swap_total, swap_free }' /proc/meminfo)
  read -r tree_kb tree_count < <(ps -e -o pid=,ppid=,rss= | awk -v root="$root" '
    { parent[$1] = $2; rss[$1] = $3 }
    END {
      for (pid in parent) {
        node = pid
        for (depth = 0; depth < 64 && node != root && node in parent && node > 1; depth++) node = parent[node]
        if (node == root) { sum += rss[pid]; count++ }
      }
      print sum + 0, count + 0
    }')
  printf '%s\t%d\t%d\t%d\t%d\t%d\n' "$(date '+%F %T')" $(( (total - available) / 1024 )) $(( available / 1024 )) \
    $(( (swap_total - swap_free) / 1024 )) $(( tree_kb / 1024 )) "$tree_count" >> "$log"
  sleep "$interval"
done

# PEAKS
awk -F '\t' 'NR > 2 {
    if ($2 > used) { used = $2; used_at = $1 }
    if ($5 > tree) { tree = $5; tree_at = $1 }
    if ($4 > swap) swap = $4
    samples++
  }
  END { printf "MEMORY peak machine %d MB at %s, peak tree %d MB at %s, peak swap %d MB, %d samples\n", used, used_at, tree, tree_at, swap, samples }' \
  "$log" | tee -a "$log"
