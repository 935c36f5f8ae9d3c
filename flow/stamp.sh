#!/usr/bin/env bash
# Usage: flow/stamp.sh STAMP [-v TEXT]... FILE...
set -euo pipefail

stamp=$1
shift
list=$(mktemp)
trap 'rm -f "$list"' EXIT

while [ $# -gt 0 ]; do
  case $1 in
    -v)
      printf 'value %s\n' "$2" >> "$list"
      shift 2
      ;;
    *)
      if [ ! -f "$1" ]; then
        echo "stamp: input $1 is missing" >&2
        exit 1
      fi
      printf 'file %s %s\n' "$1" "$(sha256sum < "$1" | cut -d' ' -f1)" >> "$list"
      shift
      ;;
  esac
done

hash=$(sha256sum < "$list" | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(head -n 1 "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
{ echo "$hash"; cat "$list"; } > "$stamp.new"
mv -f "$stamp.new" "$stamp"
echo "stamp: $(basename "$stamp") changed"
