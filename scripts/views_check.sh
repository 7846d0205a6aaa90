#!/usr/bin/env bash
set -o pipefail
views=$1
shift
failed=0

for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "FAIL views: $file is missing or empty"
    failed=1
  fi
done

# the shipped constraints stand alone
for file in "$@"; do
  case $file in
    *.sdc)
      if grep -nE '^\s*source\b|/opt/|mean_arrival|mean_clock_arrival|\{\*\}' "$file" > /dev/null 2>&1; then
        grep -nE '^\s*source\b|/opt/|mean_arrival|mean_clock_arrival|\{\*\}' "$file" | sed "s|^|FAIL views: $file: |"
        failed=1
      fi
      ;;
  esac
done

# each library holds its one cell
for file in "$@"; do
  case $file in
    *.lib)
      if [ -s "$file" ] && [ "$(grep -c '^\s*cell\s*(' "$file")" -ne 1 ]; then
        echo "FAIL views: $file does not hold exactly one cell"
        failed=1
      fi
      ;;
  esac
done

if [ $failed -ne 0 ]; then
  exit 1
fi

# what was built, from which run and checkout
{
  bash scripts/views_provenance.sh "$VIEWS_FROM" "$VIEWS_RUN_NAME"
  for file in "$@"; do
    printf '%12d  %s  %s\n' "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -c1-16)" "${file#$views/}"
  done
} > "$views/manifest.txt"
echo "PASS views: $# files in $views, $(head -1 "$views/manifest.txt")"
