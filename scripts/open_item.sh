#!/bin/bash
# Passes only when KEY stands in signoff/pending, so that a listed miss of one of our own checks is
# reported and the rest of CI goes on. An unlisted failure stops CI.
set -u
key=$1
row=$(grep -E "^${key}[[:space:]]" signoff/pending) || {
  echo "FAILED $key, which signoff/pending does not list"
  exit 1
}
echo "OPEN (listed) $row"
