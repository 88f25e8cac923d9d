#!/usr/bin/env bash
# usage: netsim_verdict.sh [-p PASS_LINE]... [-r REASON]... LOG...
# A run passes when its log ends in "exit 0" and holds every PASS_LINE. With
# -r, a run on a bad input passes only when it was refused and gives every REASON.
set -euo pipefail

pass_lines=()
reasons=()
while getopts "p:r:" option; do
  case $option in
    p) pass_lines+=("$OPTARG") ;;
    r) reasons+=("$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -gt 0 ] || { echo "no logs given" >&2; exit 2; }

failed=0
for log in "$@"; do
  status=$(tail -n 1 "$log" | sed -n 's/^exit \([0-9]*\)$/\1/p')
  verdict=pass
  if [ -z "$status" ]; then
    verdict="FAIL (no exit status)"
  elif [ ${#reasons[@]} -gt 0 ]; then
    if [ "$status" = 0 ]; then
      verdict="FAIL (bad input accepted)"
    fi
    for reason in "${reasons[@]}"; do
      if [ "$verdict" = pass ] && ! grep -q -- "$reason" "$log"; then
        verdict="FAIL (refused, but not for: $reason)"
      fi
    done
  else
    if [ "$status" != 0 ]; then
      verdict="FAIL (exit $status)"
    fi
    for line in "${pass_lines[@]}"; do
      if [ "$verdict" = pass ] && ! grep -q "^$line" "$log"; then
        verdict="FAIL (no $line)"
      fi
    done
  fi
  printf '%-48s %s\n' "$log" "$verdict"
  [ "$verdict" = pass ] || failed=1
done
exit $failed
