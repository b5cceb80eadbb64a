#!/bin/sh
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
    for item in "$@"; do
        if [ -f "$item" ]; then
            printf '%s ' "$item"
            sha256sum < "$item"
        else
            printf 'setting %s\n' "$item"
        fi
    done
} > "$stamp.new"

# The stamp keeps its date while the content of its inputs stays the same, so make redoes a
# stage on new content and never on a new date alone.
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
