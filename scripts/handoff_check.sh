#!/bin/sh
what=$1
shift
if [ $# -eq 0 ]; then
    echo "handoff: $what: no files to check" >&2
    exit 1
fi

missing=""
for file in "$@"; do
    [ -s "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
    echo "handoff: $what: missing or empty:$missing" >&2
    exit 1
fi
echo "handoff: $what: $# files present"
