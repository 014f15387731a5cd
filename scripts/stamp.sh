#!/bin/sh
# stamp.sh STAMP WORDS -- FILES: rewrites STAMP only when the words or the files' contents change
# The new text goes through a temporary file of this process's own, so that two makes that check the same
# stamp at once (as CI's layout checks and ECO do) neither clash nor leave a partial stamp.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new="$stamp.new.$$"
{
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    echo "word $1"
    shift
  done
  [ $# -gt 0 ] && shift
  for file in "$@"; do
    sha256sum "$file"
  done
} > "$new"
if cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
fi
