#!/bin/bash
# runs the closing rounds' recipe of flow/flow.mk in a work folder of its
# own, with tests/cases/closing_rounds/flow_stub.sh in the place of the
# flow's make and no extraction, once for each kind of round:
# - rsz: the round stops on RSZ-0074; the recipe must succeed, the round's
#   status must say "stopped" and the final layout must be the one that the
#   round read (the marker stage's)
# - other: the round stops on another error; the recipe must fail
# - open: the round only judges; the recipe must succeed with its layout
# prints one line for each kind and exits 1 when any is not as expected
set -u
work=${1:?work folder}
status=0
for round in rsz other open; do
  case_work=$work/$round
  results=$case_work/flow/results/ihp-sg13g2/yeovil_tsu
  rm -rf "$case_work"
  mkdir -p "$results/markers" "$results/eco"
  echo "marker stage layout" > "$results/markers/6_final.odb"
  touch "$results/eco/6_final.sdc"
  CASE_ROUND=$round make --no-print-directory FLOW_WORK="$case_work/flow" \
    CLOSING_INPUT="$case_work/input" CLOSING_SIGNOFF=true \
    ORFS=tests/cases/closing_rounds/flow_stub.sh \
    -o "$results/markers/6_final.odb" "$results/final/6_final.gds" > "$case_work/make.log" 2>&1
  made=$?
  round_status=$(cat "$results/closing_1/status" 2>/dev/null)
  final=$(cat "$results/final/6_1_fill.odb" 2>/dev/null)
  case $round in
    rsz) [ $made -eq 0 ] && [[ $round_status == "stopped $results/markers (round 1: RSZ-0074, "* ]] \
           && [ "$final" = "marker stage layout" ] ;;
    other) [ $made -ne 0 ] && [ -z "$final" ] ;;
    open) [ $made -eq 0 ] && [ "$round_status" = "open $results/markers" ] \
           && [ "$final" = "marker stage layout" ] ;;
  esac
  if [ $? -eq 0 ]; then
    echo "PASS closing round $round: make exit $made, status '$round_status'"
  else
    echo "FAIL closing round $round: make exit $made, status '$round_status', final '$final' ($case_work/make.log)"
    status=1
  fi
done
exit $status
