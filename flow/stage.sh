#!/usr/bin/env bash
set -euo pipefail
stage=$1
shift
mkdir -p "$OUT/logs" "$OUT/reports"
start=$(date +%s.%N)
if ! "$@" > "$OUT/logs/$stage.log" 2>&1; then
  tail -n 30 "$OUT/logs/$stage.log"
  echo "$DESIGN $stage failed, see $OUT/logs/$stage.log"
  exit 1
fi
end=$(date +%s.%N)
seconds=$(echo "$end - $start" | bc)
grep -v "^$stage " "$OUT/reports/stage_times.txt" 2>/dev/null > "$OUT/reports/stage_times.new" || true
printf '%s %.0f\n' "$stage" "$seconds" >> "$OUT/reports/stage_times.new"
mv "$OUT/reports/stage_times.new" "$OUT/reports/stage_times.txt"
printf '%s %s: %.0f s\n' "$DESIGN" "$stage" "$seconds"
