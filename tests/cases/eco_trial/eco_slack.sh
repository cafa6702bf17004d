#!/usr/bin/env bash
# Slack at the trial's registers

set -u -o pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 SIGNOFF_OUT"
  exit 1
fi
timing=$1/timing

# Name the endpoints of the two changes
endpoints='spare_g018_dff0/D|u_input\.write_window\$_SDFFE_PP1P_/D|spare_g111_dff0/D|u_ring\.reply_data\[31\]\$_SDFFE_PP0P_/D'

# Print the worst setup and hold slack of each endpoint from sign-off's tables
status=0
printf "%-6s %-3s %-6s %10s  %s\n" mode cor check "slack ps" "endpoint <- startpoint"
for mode in func shift; do
  for corner in SS TT FF; do
    table=$timing/$mode/$corner/sta.tsv
    if [ ! -f "$table" ]; then
      echo "eco_slack: FAIL: no $table"
      status=1
      continue
    fi
    rows=$(grep -P "^slack\t(max\tsetup|min\thold)\t" "$table" | grep -E "	($endpoints)	")
    if [ "$(echo "$rows" | grep -c .)" -ne 8 ]; then
      echo "eco_slack: FAIL: $table holds $(echo "$rows" | grep -c .) of the 8 rows"
      status=1
    fi
    echo "$rows" | awk -F'\t' -v mode=$mode -v corner=$corner \
      '{printf "%-6s %-3s %-6s %10.1f  %s <- %s\n", mode, corner, $3, $5 * 1000, $6, $7}'
  done
done
exit $status
