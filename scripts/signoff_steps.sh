#!/usr/bin/env bash
# ============================================================================
# signoff_steps.sh: timed and logged steps of make signoff
# ============================================================================
#
# Usage: scripts/signoff_steps.sh run NAME COMMAND [ARGUMENT...]
#        scripts/signoff_steps.sh table NAME...

set -u

LOGS=build/logs
TIMES=build/stage_times.txt

# ----------------------------------------------------------------------------
# One step
# ----------------------------------------------------------------------------

run() {
  local name=$1
  shift
  local log=$LOGS/signoff_$name.log
  mkdir -p "$LOGS"

  local start
  start=$(date +%FT%T)
  echo "${start#*T} start $name, log $log"
  "$@" > "$log" 2>&1
  local status=$?
  local end
  end=$(date +%FT%T)
  echo "${end#*T} end   $name, exit status $status"
  if [ $status -ne 0 ]; then
    tail -n 5 "$log" | sed 's/^/    /'
  fi

  echo "$name $start $end $status" >> "$TIMES"
  return $status
}

# ----------------------------------------------------------------------------
# Table of the steps
# ----------------------------------------------------------------------------

# A step without a row did not run, because a stage before it failed, and
# counts as failed.
table() {
  local status=0
  local first=""
  printf '\n%-22s %-9s %-9s %-8s %s\n' Step Start End Time Status
  for name in "$@"; do
    local row
    row=$(awk -v name="$name" '$1 == name' "$TIMES" 2>/dev/null | tail -n 1)
    if [ -z "$row" ]; then
      printf '%-22s %-9s %-9s %-8s %s\n' "$name" - - - "not run"
      status=1
      continue
    fi

    local start end code
    read -r _ start end code <<< "$row"
    local seconds=$(( $(date -d "$end" +%s) - $(date -d "$start" +%s) ))
    local time
    time=$(printf '%d:%02d:%02d' $((seconds / 3600)) $((seconds / 60 % 60)) $((seconds % 60)))
    printf '%-22s %-9s %-9s %-8s %s\n' "$name" "${start#*T}" "${end#*T}" "$time" "$code"
    [ "$code" -eq 0 ] || status=1
    if [ -z "$first" ] || [ "$(date -d "$start" +%s)" -lt "$first" ]; then
      first=$(date -d "$start" +%s)
    fi
  done

  # Stage ends from the stamps of this run
  if [ -n "$first" ]; then
    printf '\nStages ended:\n'
    for stamp in build/*/stamps/*; do
      [ -e "$stamp" ] || continue
      local made
      made=$(stat -c %Y "$stamp")
      [ "$made" -ge "$first" ] && echo "$made ${stamp%-*}"
    done | sort -n | while read -r made stage; do
      printf '%s  %s\n' "$(date -d "@$made" +%T)" "$stage"
    done
  fi

  printf '\nmake signoff: %s\n' "$([ $status -eq 0 ] && echo PASS || echo FAIL)"
  return $status
}

usage() {
  sed -n 's/^# Usage: /Usage: /p; s/^#        /       /p' "$0" | head -n 2
  exit 2
}

case ${1:-} in
  run)   shift; [ $# -ge 2 ] || usage; run "$@" ;;
  table) shift; table "$@" ;;
  *)     usage ;;
esac
