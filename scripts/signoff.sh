#!/usr/bin/env bash
# make signoff: every level from a clean checkout to GDS, the sign-off
# command at every level and the project's own checks. A failed step does
# not stop the others. The whole run takes longer than a working day, so
# started again in the same checkout at the same commit it goes on from the
# first step that has not finished.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_logs
mkdir -p "$log_dir"
commit=$(git rev-parse --short HEAD)
if [[ -n $(git status --porcelain --untracked-files=no) ]]; then
  commit="$commit-modified"
fi

step() {
  local name=$1
  shift
  local status="$log_dir/$name.status"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "pass $commit $((SECONDS - start))" > "$status"
    echo "   PASS $name ($((SECONDS - start)) s)"
  else
    echo "fail $commit $((SECONDS - start))" > "$status"
    echo "   FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/     /'
  fi
  grep -h "^SIGNOFF " "$log_dir/$name.log" | tail -n 1 | sed 's/^/   /'
}

steps=()
fresh=0

# a step runs again unless it passed at this commit, or, for the sign-off
# command, reached its verdict at this commit; a build step that runs makes
# every later step run
due() {
  local status="$log_dir/$1.status"
  steps+=("$1")
  if [[ $fresh == 1 || $commit == *-modified || ! -f $status ]]; then
    return 0
  fi
  if [[ $(cat "$status") == "pass $commit "* ]]; then
    echo "== $1: passed earlier at $commit, not run again"
    return 1
  fi
  if [[ $(cat "$status") == "fail $commit "* ]] && grep -q "^SIGNOFF \(FAIL\|OPEN\)" "$log_dir/$1.log"; then
    echo "== $1: reached its verdict earlier at $commit, not run again"
    grep -h "^SIGNOFF " "$log_dir/$1.log" | tail -n 1 | sed 's/^/   /'
    return 1
  fi
}

build() {
  due "$1" || return 0
  fresh=1
  step "$@"
}

check() {
  due "$1" || return 0
  step "$@"
}

# a partition's sign-off runs in the background, beside the next level's
# flow (eight threads and four)
partition_signoff=0
signoff_beside() {
  if due "signoff_$1"; then
    step "signoff_$1" signoff run "signoff/$1.toml" -j 8 &
    partition_signoff=1
  fi
}

# partitions, then the top on their views
build bnk_flow make bnk-place bnk-cts bnk-grt bnk-route bnk-final
build bnk_views make bnk-views
signoff_beside imc_bnk
build sch_flow make sch-place sch-cts sch-grt sch-route sch-final
build sch_views make sch-views
wait
signoff_beside imc_sch
build top_flow make top-place top-cts top-grt top-route top-final
build top_bumps make top-bumps
wait

# the top last, since its levels check reads the partitions' reports
if ((partition_signoff)); then
  fresh=1
fi
check signoff_imc_top signoff run signoff/imc_top.toml -j 8

# the project's own checks
check checks make checks
check scan_shift make scan-shift
check reset_x make reset-x
check flat_timing make flat-timing
check budget_record make budget-record BUDGET_RUN="make signoff at $commit, every level built in this run"

# tally from the status files, which background steps and earlier
# sessions wrote too
passed=0
failed=0
failures=()
seconds=0
for name in "${steps[@]}"; do
  result=missing
  took=0
  if [[ -f $log_dir/$name.status ]]; then
    read -r result _ took < "$log_dir/$name.status"
  fi
  if [[ $result == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
  seconds=$((seconds + took))
done
if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff at $commit: $passed passed, $failed failed, $((seconds / 60)) min of steps"
((failed == 0))
