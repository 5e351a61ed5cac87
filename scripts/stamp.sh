#!/usr/bin/env bash
# Stage input stamp
# Usage: stamp.sh STAMP SETTINGS FILE...
# The stamp is rewritten only when the settings or a file's content change, so
# make reruns a stage on new content and never on a new date alone.
set -euo pipefail

stamp=$1
settings=$2
shift 2

# Hash every input, failing on a missing one
new=$(mktemp)
trap 'rm -f "$new"' EXIT
echo "settings $settings" > "$new"
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        exit 1
    fi
done
# Files are named relative to the checkout, so that a build folder serves
# any checkout of the same content
sha256sum "$@" | sed "s|  $(pwd -P)/|  |; s|  $PWD/|  |" >> "$new"

# Replace the stamp only on a change
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
    exit 0
fi
if [ -f "$stamp" ]; then
    echo "$(basename "$stamp"): inputs changed"
    diff "$stamp" "$new" | grep '^>' | sed 's/^> /  /' | head -5 || true
fi
cp "$new" "$stamp"
