#!/usr/bin/env bash
# ==============================================================================
# stamp.sh : rewrite a stage's input digest only when it changes
# ==============================================================================

# stamp.sh STAMP FILE... [-- WORD...]: the digest covers the files' contents and
# the settings after --, so a fresh checkout with new timestamps rebuilds nothing

set -euo pipefail

stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift

sums=$(sha256sum "${files[@]}")
digest=$( { echo "$sums"; printf '%s\n' "$@"; } | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
