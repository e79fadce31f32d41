#!/bin/sh
# An ECO start whose router stops with DRT-1231 lists the pins' nets and
# ends (flow/eco_round.tcl); the next start, in a new session, takes their
# wires off before its first route.
list=$CLUSTER_BUILD/${ECO_NAME}_pin_access.txt
rm -f "$list"
for attempt in 1 2 3; do
  log=$CLUSTER_BUILD/logs/${ECO_NAME}_start$attempt.log
  openroad -no_init -no_splash -exit flow/cluster_eco.tcl > "$log" 2>&1
  status=$?
  cat "$log"
  if [ $status -eq 0 ]; then
    exit 0
  fi
  if ! grep -q 'DRT-1231' "$log" || [ ! -s "$list" ]; then
    exit $status
  fi
  echo "eco_attempts: start $attempt stopped with DRT-1231 on $(sort -u "$list" | wc -l) nets, starting again"
done
exit 1
