#!/usr/bin/env bash
# Each case of tests/gates/faults.txt is planted in its own copy of the sources, and sign-off's
# bench check must fail on that copy. The clean copy must pass. Exits 1 on a case not caught or
# a failing clean copy.
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
out=$root/build/gates
jobs=${GATE_JOBS:-4}
rm -rf "$out"; mkdir -p "$out"

plant() {   # name file old new
  local name=$1 file=$2 old=$3 new=$4 dir=$out/$1
  mkdir -p "$dir"
  rsync -a --exclude build --exclude .git "$root/" "$dir/src/"
  if [ "$name" != clean ]; then
    OLD="$old" NEW="$new" python3 - "$dir/src/$file" <<'PY' || { echo "$name: text not found" > "$dir/result"; return; }
import os, sys
p = sys.argv[1]; s = open(p).read(); old = os.environ["OLD"]
if s.count(old) != 1: sys.exit(1)
open(p, "w").write(s.replace(old, os.environ["NEW"]))
PY
  fi
  (cd "$dir/src" && signoff run signoff/funen_mci.toml --only bench --out "$dir/signoff" > "$dir/log" 2>&1)
  local bench=unknown first
  grep -q "^PASS  bench" "$dir/log" && bench=pass
  grep -Eq "^(FAIL|ERROR) +bench" "$dir/log" && bench=fail
  if [ "$name" = clean ]; then
    if [ $bench = pass ]; then
      echo "clean: bench passes" > "$dir/result"
    else
      echo "clean: FAILED on the unchanged sources (bench $bench, see $dir/log)" > "$dir/result"
    fi
  elif [ $bench = fail ]; then
    first=$(cd "$dir/signoff/bench" && grep -m1 -H '^ERROR' run.*.log | head -1 | sed -e 's/^run\.//' -e 's/\.log:/: /')
    echo "$name: caught, $(echo "$first" | cut -c1-150)" > "$dir/result"
  elif [ $bench = pass ]; then
    echo "$name: NOT CAUGHT" > "$dir/result"
  else
    echo "$name: bench did not run (see $dir/log)" > "$dir/result"
  fi
  rm -rf "$dir/src"
}
export -f plant; export out root

{ printf 'clean\t-\t-\t-\n'; grep -v '^#' tests/gates/faults.txt | grep -v '^\s*$' | \
  awk -F' [|] ' '{ for (i = 1; i <= 4; i++) gsub(/^ +| +$/, "", $i); print $1 "\t" $2 "\t" $3 "\t" $4 }'; } | \
  while IFS=$'\t' read -r name file old new; do
    printf '%s\0%s\0%s\0%s\0' "$name" "$file" "$old" "$new"
  done | xargs -0 -n 4 -P "$jobs" bash -c 'plant "$@"' _

cat "$out"/*/result | sort > "$out/summary.txt"
n=$(grep -v '^#' tests/gates/faults.txt | grep -vc '^\s*$')
caught=$(grep -c ': caught' "$out/summary.txt")
echo "$caught of $n failure cases caught by the bench" >> "$out/summary.txt"
cat "$out/summary.txt"
grep -q '^clean: bench passes' "$out/summary.txt" && [ "$caught" -eq "$n" ]
