#!/bin/sh
# Input digest of a flow stage
#
# Usage: stamp.sh DIGEST SETTINGS FILE...
# DIGEST is rewritten only when the settings or the content of a file change, so a stage that depends on it is
# redone on a change of content and never on a change of date alone.
set -eu
digest=$1
settings=$2
shift 2

# hash every input by name and content
new=$(
    printf '%s\n' "$settings"
    for file in "$@"; do
        if [ ! -f "$file" ]; then
            echo "stamp.sh: missing input $file" >&2
            exit 1
        fi
        printf '%s  ' "$file"
        sha256sum < "$file"
    done
) || exit 1
new=$(printf '%s\n' "$new" | sha256sum | cut -d' ' -f1)

# keep the old file when nothing changed
if [ -f "$digest" ] && [ "$(cat "$digest")" = "$new" ]; then
    exit 0
fi
mkdir -p "$(dirname "$digest")"
echo "$new" > "$digest"
echo "stamp: $(basename "$digest") changed"
