#!/bin/bash
# the global router's own summaries in a route stage's log: every global route must end in its final congestion
# report, with no gcell edge short of tracks and no early end. an edge over its adjusted capacity that still has
# free tracks is allowed. a log without such a report fails.
set -euo pipefail
log=$1

awk '
  function judge() {
    reports++
    if (total != 0 && short != 0)
      failed = 1
    last = (total == 0) ? "no congestion left" : adjusted
  }
  /GRT-0102\] Start extra iteration/ {
    short = -1
    adjusted = ""
  }
  /GRT-9038\] Overflow/ {
    match($0, /[0-9]+ edges short of tracks/)
    split(substr($0, RSTART, RLENGTH), field, " ")
    short = field[1]
    adjusted = $0
  }
  /GRT-9010\]/ {
    short = ($0 ~ /all have free tracks/) ? 0 : -1
    adjusted = $0
  }
  /GRT-9047\]/ {
    early = 1
  }
  /GRT-0118\]/ {
    failed = 1
  }
  /GRT-0096\] Final congestion report/ {
    in_report = 1
  }
  in_report && /^Total / {
    total = $NF
    in_report = 0
    judge()
  }
  END {
    if (reports == 0) {
      print "FAIL global route: no final congestion report in the log"
      exit 1
    }
    sub(/^.*\] /, "", last)
    if (failed || early) {
      print "FAIL global route: edges short of tracks or an early end (" last ")"
      exit 1
    }
    print "PASS global route: " reports " final report(s), " last
  }
' "$log"
