#!/bin/sh
# ------------------------------------------------------------------
# stamp.sh: content hash of a stage's inputs
# ------------------------------------------------------------------
#
# Usage: flow/stamp.sh STAMP INPUT... [NAME=VALUE...]
# The stamp is rewritten only when the hash changes, so make redoes a stage
# when its inputs' content changes and not when only their dates do.

stamp=$1
shift
hash=$(for input in "$@"; do
    case $input in
        *=*) echo "$input" ;;
        *)   sha256sum "$input" || echo "missing $input" ;;
    esac
done | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
fi
