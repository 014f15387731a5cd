#!/bin/sh
# stamp.sh STAMP WORDS -- FILES: rewrites STAMP only when the words or the files' contents change
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    echo "word $1"
    shift
  done
  [ $# -gt 0 ] && shift
  for file in "$@"; do
    sha256sum "$file"
  done
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
