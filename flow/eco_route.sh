#!/usr/bin/env bash
# the ECO's detailed route in rounds (flow/eco_route.tcl, each checked by flow/eco_check.tcl in a
# session of its own): held rounds until the check finds no marker, each round freeing the release
# nets at the markers of the one before; if
# markers are left after the last held round, one route with every net free from the input
# database, which may move any release net
#   eco_route.sh INPUT OUTPUT WORK
# INPUT: the placed database with the free nets unrouted and globally routed; WORK: the prefix of
# the rounds' files, of which WORK.free (the free nets, one a line) and WORK.cells (the new or
# changed cells, 'cell NAME' a line) must exist; the environment gives LMX_OPENROAD (the openroad
# command), the layers, LMX_ECO_REPORT and LMX_ECO_ROUNDS
set -euo pipefail
input=$1
output=$2
work=$3
rounds=${LMX_ECO_ROUNDS:-5}
[ -s "$work.free" ] || { echo "eco route: no free nets in $work.free"; exit 1; }
grep -q '^cell ' "$work.cells" || { echo "eco route: no new cells in $work.cells"; exit 1; }
rm -f "$work.near" "$work.newfree" "$work".r*.odb
: > "$work.near"
: > "$work.newfree"

run_round() {
  local round=$1 mode=$2 iters=$3 from=$4
  local pins='' attempt
  for attempt in 1 2 3; do
    if LMX_INPUT=$from LMX_OUTPUT=$work.r$round.odb LMX_ECO_FREE=$work.free LMX_ECO_NEAR=$work.near LMX_ECO_CELLS=$work.cells \
      LMX_ECO_NEWFREE=$work.newfree LMX_ECO_ROUND=$round LMX_ECO_MODE=$mode LMX_ECO_ITERS=$iters \
      LMX_DRC_REPORT=$work.r$round.drc env $LMX_OPENROAD flow/eco_route.tcl > "$work.r$round.log" 2>&1; then
      # the check, in a session of its own (flow/eco_check.tcl)
      LMX_INPUT=$work.r$round.odb LMX_OUTPUT=$work.r$round.filled.odb LMX_ECO_FREE=$work.free LMX_ECO_NEAR=$work.near \
        LMX_ECO_CELLS=$work.cells LMX_ECO_NEWFREE=$work.newfree LMX_ECO_ROUND=$round LMX_DRC_REPORT=$work.r$round.drc \
        LMX_ECO_CHECK=$work.r$round.check LMX_ECO_STATUS=$work.r$round.status \
        env $LMX_OPENROAD flow/eco_check.tcl > "$work.r$round.check.log" 2>&1 \
        || { echo "eco route: the check of round $round failed (log $work.r$round.check.log)"; return 1; }
      return 0
    fi
    cp "$work.r$round.log" "$work.r$round.failed$attempt.log"
    # a pin without access point (DRT-1231): the release nets around its cell are freed
    pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$work.r$round.log")
    if [ -z "$pins" ]; then
      echo "eco route: round $round failed (log $work.r$round.failed$attempt.log)"
      return 1
    fi
    for pin in $pins; do
      echo "inst ${pin%/*}" >> "$work.near"
    done
    echo "eco route: round $round, pins without access: $pins"
  done
  return 1
}

from=$input
for round in $(seq 1 "$rounds"); do
  run_round "$round" held 5 "$from"
  from=$work.r$round.odb
  status=$(cat "$work.r$round.status")
  echo "eco route: round $round: $status"
  if [ "$status" = clean ]; then
    cp "$work.r$round.filled.odb" "$output"
    exit 0
  fi
done
# the last resort starts again from the input, whose pin access is the release's own
echo "eco route: markers left after $rounds held rounds; route with every net free"
: > "$work.near"
run_round free free 64 "$input"
status=$(cat "$work.rfree.status")
echo "eco route: free route: $status"
[ "$status" = clean ] || exit 1
cp "$work.rfree.filled.odb" "$output"
