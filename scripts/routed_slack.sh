#!/bin/bash
# Worst setup and hold slack of the routed design over every scene of the flow, in ps. A negative one fails.
set -u
report=$1
setup=$(awk '/^worst slack max /{print $4}' "$report" 2>/dev/null)
hold=$(awk '/^worst slack min /{print $4}' "$report" 2>/dev/null)
if ! [[ $setup =~ ^-?[0-9]+(\.[0-9]+)?$ && $hold =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
  echo "routed slack: no worst setup and hold slack in $report"
  exit 1
fi
echo "routed slack: setup $setup ps, hold $hold ps"
awk -v setup="$setup" -v hold="$hold" 'BEGIN { exit !(setup >= 0 && hold >= 0) }'
