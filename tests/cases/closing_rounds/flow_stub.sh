#!/bin/bash
# stand-in for the flow's make in the closing rounds' case (make
# closing-rounds-case): it takes the same VARIABLE=value arguments, and a
# closing round (RUN_SCRIPT=flow/eco_closing.tcl) plays CASE_ROUND: "rsz"
# writes the resizer's RSZ-0074 error to the round's log and fails, "other"
# writes another error and fails, "open" writes the round's status as a round
# that only judges; every other call succeeds and changes nothing
for argument in "$@"; do
  case $argument in
    *=*) export "$argument" ;;
  esac
done
if [ "${RUN_SCRIPT:-}" != flow/eco_closing.tcl ]; then
  exit 0
fi
log=$WORK_HOME/logs/ihp-sg13g2/yeovil_tsu/$FLOW_VARIANT/6_0_closing.log
mkdir -p "$(dirname "$log")"
case $CASE_ROUND in
  rsz)
    echo "[ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer1/X' and net 'net1'" > "$log"
    exit 1 ;;
  other)
    echo "[ERROR ODB-0001] another error" > "$log"
    exit 1 ;;
  open)
    echo "open $CLOSING_SOURCE" > "$CLOSING_STATUS"
    exit 0 ;;
esac
echo "flow_stub: unknown CASE_ROUND '$CASE_ROUND'" >&2
exit 2
