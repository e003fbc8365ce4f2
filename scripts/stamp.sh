#!/usr/bin/env bash
# Rewrites STAMP only when the contents of the named files change, so that make
# rebuilds a stage on a change of content and not of date.
#
# A SPEF file's *DATE line holds the time of its extraction, so a second extraction of
# the same layout differs from the first in that line alone. It is left out of the
# digest: a stage that reads the parasitics reruns when they change, not when they are
# written again. Every other file counts byte for byte.
#
# Stamps written before the *DATE line was left out hold the digest of the whole files.
# Where the stored stamp equals that digest, nothing has changed: it is rewritten in the
# new form and keeps its date, so that make does not rerun the stage.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
lines=""
for file in "$@"; do
    case $file in
        *.spef) hash=$(grep -v '^\*DATE ' "$file" | sha256sum | cut -d' ' -f1) ;;
        *) hash=$(sha256sum < "$file" | cut -d' ' -f1) ;;
    esac
    lines+="$hash  $file"$'\n'
done
digest=$(printf '%s' "$lines" | sha256sum | cut -d' ' -f1)
if [[ -f $stamp && $(cat "$stamp") != "$digest" ]]; then
    whole=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
    if [[ $(cat "$stamp") == "$whole" ]]; then
        touch -r "$stamp" "$stamp.date"
        echo "$digest" > "$stamp"
        touch -r "$stamp.date" "$stamp"
        rm -f "$stamp.date"
        exit 0
    fi
fi
if [[ ! -f $stamp || $(cat "$stamp") != "$digest" ]]; then
    echo "$digest" > "$stamp"
fi
