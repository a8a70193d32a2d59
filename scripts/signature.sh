#!/usr/bin/env bash
################################################################################
# signature.sh : content signature of a flow stage's inputs
################################################################################
# Usage: signature.sh SIGNATURE_FILE SETTINGS [INPUT_FILE ...]
# The file is rewritten only when the sum changes, so make redoes a stage
# when the content of its inputs changes and not when only their dates do.
set -euo pipefail

signature_file=$1
settings=$2
shift 2

for input in "$@"; do
  if [[ ! -f $input ]]; then
    echo "signature: input $input is missing" >&2
    exit 1
  fi
done

sum=$( { printf '%s\n' "$settings"; for input in "$@"; do printf '%s ' "$input"; sha256sum < "$input"; done; } | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$signature_file")"
if [[ ! -f $signature_file ]] || [[ $(cat "$signature_file") != "$sum" ]]; then
  echo "$sum" > "$signature_file"
fi
