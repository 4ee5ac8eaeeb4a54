#!/bin/sh
# With --standalone, each file must also be readable without sign-off's helper
standalone=0
if [ "$1" = "--standalone" ]; then
    standalone=1
    shift
fi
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

# A source command or a path into /opt/signoff needs the sign-off command's installation
if [ $standalone -eq 1 ]; then
    dependent=""
    for file in "$@"; do
        if grep -Eq '(^|[;[{[:space:]])source([[:space:]]|$)|/opt/signoff' "$file"; then
            dependent="$dependent $file"
        fi
    done
    if [ -n "$dependent" ]; then
        echo "handoff: $what: not standalone (source or /opt/signoff):$dependent" >&2
        exit 1
    fi
    echo "handoff: $what: $# files present, none sources a file or names /opt/signoff"
    exit 0
fi
echo "handoff: $what: $# files present"
