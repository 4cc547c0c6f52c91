#!/usr/bin/env bash
# make signoff: every level from a clean checkout to GDS, the sign-off
# command at every level and the project's own checks. A failed step does
# not stop the others. The whole run takes longer than a working day, so
# started again in the same checkout it goes on from the first step whose
# inputs changed or that has not finished. SIGNOFF_STEPS, a list of step
# names, runs those steps alone.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_logs
mkdir -p "$log_dir"
commit=$(git rev-parse --short HEAD)
modified=0
if [[ -n $(git status --porcelain --untracked-files=no) ]]; then
  modified=1
  commit="$commit-modified"
fi
only=${SIGNOFF_STEPS:-}

step() {
  local name=$1
  shift
  local status="$log_dir/$name.status"
  local key=${keys[$name]}
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "pass $key $((SECONDS - start)) $commit" > "$status"
    echo "   PASS $name ($((SECONDS - start)) s)"
  else
    echo "fail $key $((SECONDS - start)) $commit" > "$status"
    echo "   FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/     /'
  fi
  grep -h "^SIGNOFF " "$log_dir/$name.log" | tail -n 1 | sed 's/^/   /'
}

declare -A keys

# a step's key is the content of the files it reads, as git holds them,
# and the status lines of the steps whose results it reads, so a step runs
# again when one of those changed or ran again, and not when only a date did
key_of() {
  local upstream=$1
  shift
  {
    git ls-files -s -- "$@"
    for name in $upstream; do
      cat "$log_dir/$name.status" 2> /dev/null || echo "missing $name"
    done
  } | sha1sum | cut -c1-16
}

# a step runs again unless it passed with its present key or, for the
# sign-off command, reached its verdict with it; with uncommitted changes
# every step runs
due() {
  local name=$1
  local status="$log_dir/$name.status"
  shift
  keys[$name]=$(key_of "$@")
  if [[ -n $only && " $only " != *" $name "* ]]; then
    echo "== $name: not in SIGNOFF_STEPS, not run"
    return 1
  fi
  if ((modified)) || [[ ! -f $status ]]; then
    return 0
  fi
  local result key
  read -r result key _ < "$status"
  if [[ $key != "${keys[$name]}" ]]; then
    return 0
  fi
  if [[ $result == pass ]]; then
    echo "== $name: passed earlier with the same inputs, not run again"
    return 1
  fi
  if grep -q "^SIGNOFF \(FAIL\|OPEN\)" "$log_dir/$name.log"; then
    echo "== $name: reached its verdict earlier with the same inputs, not run again"
    grep -h "^SIGNOFF " "$log_dir/$name.log" | tail -n 1 | sed 's/^/   /'
    return 1
  fi
}

# inputs of each step
flow_common="Makefile flow/common.mk flow/scripts rtl/common"
bnk_inputs="$flow_common flow/imc_bnk constraints/imc_bnk.sdc rtl/bnk"
sch_inputs="$flow_common flow/imc_sch constraints/imc_sch.sdc rtl/sch"
view_inputs="scripts/views.mk flow/imc_top/targets.mk"
# the sign-off's record check reads runs/signoff.csv, so only the records
# and the table of runs, and the trials beside the records, are left out
everything=". :!doc :!README.md :!runs/*.rst :!runs/runs.csv :!runs/trials"

# a partition's sign-off runs in the background, beside the next level's
# flow (eight threads and four)
partition_signoff() {
  local level=$1
  shift
  if due "signoff_$level" "$@"; then
    step "signoff_$level" signoff run "signoff/$level.toml" -j 8 &
  fi
}

# BNK's floorplan fixes the pins that SCH's floorplan follows, so the two
# partitions' flows run side by side from there (eight threads and
# SCH_CORES); a step run in a subshell still writes its status file, from
# which the tally reads
if due bnk_floorplan "" $bnk_inputs; then
  step bnk_floorplan make bnk-floorplan
fi
(
  if due bnk_flow "bnk_floorplan" $bnk_inputs; then
    step bnk_flow make bnk-place bnk-cts bnk-grt bnk-route bnk-final
  fi
  if due bnk_views "bnk_flow" $bnk_inputs $view_inputs; then
    step bnk_views make bnk-views
  fi
  partition_signoff imc_bnk "bnk_flow bnk_views" $everything
  wait
) &
if due sch_flow "bnk_floorplan" $sch_inputs; then
  step sch_flow make sch-place sch-cts sch-grt sch-route sch-final RESUME=1
fi
if due sch_views "sch_flow" $sch_inputs $view_inputs; then
  step sch_views make sch-views
fi
wait
partition_signoff imc_sch "sch_flow sch_views" $everything
if due top_flow "bnk_views sch_views" $everything; then
  step top_flow make top-place top-cts top-grt top-route top-final RESUME=1
fi
if due top_bumps "top_flow" $everything; then
  step top_bumps make top-bumps
fi
wait

# the top last, since its levels check reads the partitions' reports
levels="bnk_flow bnk_views sch_flow sch_views top_flow top_bumps signoff_imc_bnk signoff_imc_sch"
if due signoff_imc_top "$levels" $everything; then
  step signoff_imc_top signoff run signoff/imc_top.toml -j 8
fi

# the project's own checks
for check in checks scan_shift reset_x flat_timing; do
  if due $check "$levels" $everything; then
    step $check make ${check//_/-}
  fi
done
if due budget_record "$levels" $everything; then
  step budget_record make budget-record BUDGET_RUN="make signoff at $commit, every level built in this run"
fi

# tally from the status files, which background steps and earlier
# sessions wrote too
passed=0
failed=0
failures=()
seconds=0
for name in bnk_floorplan bnk_flow bnk_views signoff_imc_bnk sch_flow sch_views signoff_imc_sch top_flow top_bumps \
  signoff_imc_top checks scan_shift reset_x flat_timing budget_record; do
  result=missing
  took=0
  if [[ -f $log_dir/$name.status ]]; then
    read -r result _ took _ < "$log_dir/$name.status"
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
