#!/bin/bash
# usage: scripts/ci.sh FOLDER GROUP...
# Each group is a comma-separated list of CI steps (make targets ci-STEP),
# run in order; the groups run side by side. A step passes, or fails and is
# listed in tb/pending under its name; any other failure fails the run.
set -u
folder=$1
shift
mkdir -p "$folder"
rm -f "$folder"/*.result
start=$(date +%s)

run_group() {
  local step begin result
  for step in ${1//,/ }; do
    begin=$(date +%s)
    if make --no-print-directory "ci-$step" > "$folder/$step.log" 2>&1; then
      result=pass
    elif grep -qs "^$step[[:space:]]" tb/pending; then
      result=listed
    else
      result=FAIL
    fi
    echo "$result $step ($(( $(date +%s) - begin )) s)" | tee "$folder/$step.result"
  done
}

for group in "$@"; do
  run_group "$group" &
done
wait

# every step of every group must have left its result
passed=0
failed=0
listed=0
for group in "$@"; do
  for step in ${group//,/ }; do
    result=$(cut -d' ' -f1 "$folder/$step.result" 2> /dev/null || echo missing)
    case $result in
      pass) passed=$((passed + 1)) ;;
      listed) listed=$((listed + 1)) ;;
      *)
        failed=$((failed + 1))
        echo "--- $step: $result"
        tail -n 15 "$folder/$step.log" 2> /dev/null
        ;;
    esac
  done
done
echo "ci took $(( $(date +%s) - start )) s; $listed failing steps are listed in tb/pending"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
