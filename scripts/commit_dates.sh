#!/bin/bash
# Sets each tracked file that is unchanged in the work tree to the date of its last commit, so that
# make rebuilds a stage over an existing build/ only where a source's content changed since.
set -euo pipefail
cd "$(dirname "$0")/.."
git ls-files | while read -r file; do
  if git diff --quiet -- "$file"; then
    touch -d "$(git log -1 --format=%cI -- "$file")" "$file"
  fi
done
