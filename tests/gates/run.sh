#!/usr/bin/env bash
# Plants each failure case of tests/gates/faults.txt in a copy of the sources and runs the
# benches on it: the locked bench through sign-off's bench check, and the extra benches through
# its coverage check, which runs every bench. A case is caught when either fails, and the
# summary says which. The clean copy must pass both. Writes build/gates/summary.txt; exits 1 if
# any case was not caught or the clean copy failed.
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
  (cd "$dir/src" && signoff run signoff/funen_mci.toml --only bench,coverage --out "$dir/signoff" > "$dir/log" 2>&1)
  local bench=unknown coverage=unknown
  grep -q "^PASS  bench" "$dir/log" && bench=pass
  grep -Eq "^(FAIL|ERROR) +bench" "$dir/log" && bench=fail
  grep -q "^PASS  coverage" "$dir/log" && coverage=pass
  grep -Eq "^(FAIL|ERROR) +coverage" "$dir/log" && coverage=fail
  if [ "$name" = clean ]; then
    if [ $bench = pass ] && [ $coverage = pass ]; then
      echo "clean: benches pass" > "$dir/result"
    else
      echo "clean: FAILED on the unchanged sources (bench $bench, coverage $coverage)" > "$dir/result"
    fi
  elif [ $bench = fail ]; then
    echo "$name: caught by the locked bench" > "$dir/result"
  elif [ $bench = pass ] && [ $coverage = fail ]; then
    echo "$name: caught by an extra bench only: $(grep -m1 -o 'error run: .*' "$dir/log" | cut -c1-120)" > "$dir/result"
  elif [ $bench = pass ] && [ $coverage = pass ]; then
    echo "$name: NOT CAUGHT" > "$dir/result"
  else
    echo "$name: benches did not run (bench $bench, coverage $coverage, see $dir/log)" > "$dir/result"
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
cat "$out/summary.txt"
n=$(grep -v '^#' tests/gates/faults.txt | grep -vc '^\s*$')
locked=$(grep -c ': caught by the locked bench' "$out/summary.txt")
caught=$(grep -c ': caught' "$out/summary.txt")
echo "$caught of $n failure cases caught, $locked of them by the locked bench"
grep -q '^clean: benches pass' "$out/summary.txt" && [ "$caught" -eq "$n" ]
