#!/usr/bin/env bash
# Rewrites STAMP only when the contents of the named files change, so that make
# rebuilds a stage on a change of content and not of date.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [[ ! -f $stamp || $(cat "$stamp") != "$digest" ]]; then
    echo "$digest" > "$stamp"
fi
