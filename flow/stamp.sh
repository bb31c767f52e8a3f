#!/bin/sh
# Writes a stage's settings and the hashes of its inputs, and replaces the stamp only
# when they changed, so that make follows content and not the dates of a fresh checkout.
set -e
stamp=$1
settings=$2
shift 2
new=$stamp.new
{
    printf '%s\n' "$settings" | tr ';' '\n' | sed 's/^ *//; /^$/d; s/^/export /'
    for file in "$@"; do
        printf '# %s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
    done
} > "$new"
if cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv "$new" "$stamp"
fi
