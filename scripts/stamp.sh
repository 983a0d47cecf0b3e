#!/usr/bin/env bash
# Usage: stamp.sh STAMP [NAME=VALUE ...] FILE ...
#
# Writes a content stamp for one flow stage: the SHA-256 of each input file
# (scripts, RTL, constraints, configuration, and the stamps of the stages that
# it reads), and each NAME=VALUE setting that changes the result, such as a
# thread count. STAMP is rewritten only when that content differs from what it
# holds, so its date moves only when an input's content changes, and a stage
# whose target depends on it reruns only then. A missing input stops the
# build.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$new"' EXIT
for input in "$@"; do
  if [[ $input == *=* && ! -e $input ]]; then
    printf 'setting %s\n' "$input" >>"$new"
  elif [[ -f $input ]]; then
    printf '%s  %s\n' "$(sha256sum <"$input" | cut -d' ' -f1)" "$input" >>"$new"
  else
    echo "stamp.sh: input $input of $stamp is missing" >&2
    exit 1
  fi
done
if [[ -f $stamp ]] && cmp -s "$new" "$stamp"; then
  exit 0
fi
mv "$new" "$stamp"
trap - EXIT
echo "stamp.sh: $stamp changed"
