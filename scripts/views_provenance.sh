#!/usr/bin/env bash
# the run folder and the commit whose flow and constraints its final stages used, as far as their stamps show
from=$1
run=${2:-$(basename "$(realpath "$from")")}
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
differ=""
found=0
for stamp in "$from"/*/final.stamp; do
  [ -f "$stamp" ] || continue
  found=1
  differ="$differ $(grep -v '  build/' "$stamp" | sha256sum -c --quiet 2>/dev/null | sed 's/: .*//' | tr '\n' ' ')"
done
differ=$(echo $differ | tr ' ' '\n' | sort -u | tr '\n' ' ' | sed 's/ $//')
if [ $found -eq 0 ]; then
  echo "run $run, checkout at commit $commit, no stamp to compare it with"
elif [ -z "$differ" ]; then
  echo "run $run, whose final stages used the flow and constraints of commit $commit"
else
  echo "run $run, whose final stages used the flow and constraints of commit $commit except $differ"
fi
