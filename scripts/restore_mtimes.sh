#!/bin/bash
# Give every tracked file the time of the last commit that changed it, so
# that a build folder kept from an earlier checkout is rebuilt only from the
# stages whose inputs' content changed since it was made.
set -euo pipefail
cd "$(git rev-parse --show-toplevel)"

if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "restore_mtimes: FAIL, the checkout has uncommitted changes"
  exit 1
fi

declare -A stamped
count=0
while read -r line; do
  if [[ $line =~ ^@([0-9]+)$ ]]; then
    time=${BASH_REMATCH[1]}
  elif [ -n "$line" ] && [ -z "${stamped[$line]:-}" ] && [ -f "$line" ]; then
    touch -h -d "@$time" "$line"
    stamped[$line]=1
    count=$((count + 1))
  fi
done < <(git log --format='@%ct' --name-only HEAD)

tracked=$(git ls-files | wc -l)
if [ "$count" -ne "$tracked" ]; then
  echo "restore_mtimes: FAIL, $count of $tracked tracked files stamped"
  exit 1
fi
echo "restore_mtimes: $count files stamped with their last commit's time"
