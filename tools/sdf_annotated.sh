#!/usr/bin/env bash
# usage: sdf_annotated.sh LOG
# passes only when the simulator annotated every cell of the SDF file and
# counted no timing-check violation
log=$1
annotation=$(grep -m1 '^\[sdf\]' "$log") || { echo "FAIL no SDF annotation in $log"; exit 1; }
checks=$(grep -m1 '^\[tchk\]' "$log") || { echo "FAIL no timing-check count in $log"; exit 1; }

if ! [[ $annotation =~ cells\ ([0-9]+)/([0-9]+)\ matched ]] || [ "${BASH_REMATCH[1]}" != "${BASH_REMATCH[2]}" ] \
   || [ "${BASH_REMATCH[1]}" -eq 0 ]; then
  echo "FAIL SDF not annotated in full: $annotation"
  exit 1
fi
cells=${BASH_REMATCH[1]}
if ! [[ $annotation =~ parse\ errors\ 0 && $annotation =~ \ 0\ unresolved ]]; then
  echo "FAIL SDF with errors: $annotation"
  exit 1
fi
if ! [[ $checks =~ :\ ([0-9]+)\ violation ]]; then
  echo "FAIL timing checks not counted: $checks"
  exit 1
fi
violations=${BASH_REMATCH[1]}
if [ "$violations" -ne 0 ]; then
  echo "FAIL SDF annotated on $cells cells, $violations timing-check violations"
  exit 1
fi
echo "SDF annotated on $cells cells, no timing-check violation"
