#!/usr/bin/env bash
# usage: stage_stamp.sh STAMP FILE... [-- SETTING...]
set -euo pipefail

stamp=$1
shift

digest() {
  local setting=0
  for item in "$@"; do
    if [[ $item == "--" ]]; then
      setting=1
    elif ((setting)); then
      printf 'setting %s\n' "$item"
    elif [[ -f $item ]]; then
      printf 'file %s %s\n' "$item" "$(sha256sum <"$item" | cut -d' ' -f1)"
    else
      echo "stage_stamp: missing input $item" >&2
      return 1
    fi
  done
}

# the stamp changes only with the hash, so make redoes a stage when the
# content of its inputs changes and not when their dates do
hash=$(digest "$@" | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [[ ! -f $stamp || $(cat "$stamp") != "$hash" ]]; then
  echo "$hash" >"$stamp"
  echo "stage_stamp: $(basename "$stamp" .stamp) inputs changed"
fi
