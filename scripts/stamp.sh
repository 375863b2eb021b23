#!/bin/sh
# Content stamp
# Rewrites STAMP only when the contents of the listed files change, so make sees a new date only then.
set -eu
stamp=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        exit 1
    fi
done

digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$digest" >"$stamp"
echo "stamp: inputs of $stamp changed"
