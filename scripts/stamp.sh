#!/bin/sh
# ============================================================================
# stamp.sh : content stamp of a stage's inputs
# ============================================================================

# Usage: stamp.sh STAMP INPUT...
# The stamp holds one sha256 line per input. It is rewritten only when that
# list changes, so make redoes a stage after a change of content, never
# after a mere change of date.
set -eu

if [ "$#" -lt 2 ]; then
    echo "usage: stamp.sh STAMP INPUT..." >&2
    exit 2
fi

stamp=$1
shift

for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "stamp.sh: input $input is missing" >&2
        exit 1
    fi
done

mkdir -p "$(dirname "$stamp")"
fresh="$stamp.new.$$"
trap 'rm -f "$fresh"' EXIT
sha256sum -- "$@" > "$fresh"

if [ -f "$stamp" ] && cmp -s "$fresh" "$stamp"; then
    exit 0
fi
mv -f "$fresh" "$stamp"
echo "stamp: $(basename "$stamp") renewed"
