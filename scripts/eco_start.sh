#!/bin/bash
# The start of an ECO: a level's layout through its recovery stage, built from
# the commit that the ECO patches, in a worktree with a build folder of its
# own. The flow's stage hashes decide what runs, so a start that is up to
# date costs only the hashing.
set -euo pipefail
commit=$1
tree=$2
level=$3
if [ ! -e "$tree/.git" ]; then
  mkdir -p "$(dirname "$tree")"
  git worktree add --detach "$tree" "$commit"
fi
if [ "$(git -C "$tree" rev-parse HEAD)" != "$(git rev-parse "$commit")" ]; then
  echo "eco_start: $tree is not at $commit" >&2
  exit 1
fi
mkdir -p "$(dirname "$tree")/build"
[ -e "$tree/build" ] || ln -s ../build "$tree/build"
make -C "$tree" --no-print-directory recover LEVEL="$level"
