#!/usr/bin/env bash
# Continuous integration steps

# Arguments come in pairs, a step's name and its command. A step that fails
# stops the run, unless tb/pending lists its name as a key of its own,
# or KEEP_GOING is 1, which runs every step and fails at the end.
set -u
pending=tb/pending
listed() {
  [ -f "$pending" ] && grep -qE "^$1([[:space:]]|$)" "$pending"
}
clock() {
  printf '%d:%02d' $(($1 / 60)) $(($1 % 60))
}

passed=0
failed=0
missed=0
stopped=""
summary=()
begin_all=$SECONDS
while [ $# -ge 2 ]; do
  name=$1
  command=$2
  shift 2

  # Skip what follows a failure
  if [ -n "$stopped" ]; then
    failed=$((failed + 1))
    summary+=("$(printf '%-10s %-40s' "$name" "not run, after $stopped")")
    continue
  fi

  # Run the step and time it
  echo "ci: $name: $command"
  begin=$SECONDS
  if bash -c "$command"; then
    result=passed
    passed=$((passed + 1))
    if listed "$name"; then
      echo "ci: $name passed, but $pending still lists it"
    fi
  elif listed "$name"; then
    result="failed (listed in $pending)"
    missed=$((missed + 1))
  else
    result=FAILED
    failed=$((failed + 1))
    if [ "${KEEP_GOING:-0}" != 1 ]; then
      stopped=$name
    fi
  fi
  took=$((SECONDS - begin))
  echo "ci: $name $result in $(clock $took)"
  summary+=("$(printf '%-10s %-40s %s' "$name" "$result" "$(clock $took)")")
done

# Report every step
echo "ci: summary"
for line in "${summary[@]}"; do
  echo "  $line"
done
echo "ci: total $(clock $((SECONDS - begin_all)))"
if [ "$missed" -gt 0 ]; then
  echo "$passed passed, $failed failed, $missed listed in $pending"
else
  echo "$passed passed, $failed failed"
fi
[ "$failed" -eq 0 ]
