#!/usr/bin/env bash
# One SHA-256 over what an ECO stage reads, so that make redoes the stage only when that
# content changes: the settings string (its command line, with the checkout's path taken out)
# and every file named, folders recursed in name order, each by its path as given and its
# content. A file or folder that is missing is an error, never an empty input.
# Usage: eco_inputs.sh SETTINGS PATH...
set -euo pipefail
settings=$1
shift
{
  printf 'settings %s\n' "$settings"
  for path in "$@"; do
    if [ -d "$path" ]; then
      find "$path" -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum
    elif [ -f "$path" ]; then
      sha256sum "$path"
    else
      echo "eco_inputs: $path is missing" >&2
      exit 1
    fi
  done
} | sha256sum | cut -d' ' -f1
