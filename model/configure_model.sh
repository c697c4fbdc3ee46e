#!/bin/sh
set -e
source=$1
output=$2
shift 2
cp "$source" "$output.tmp"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $name: " "$output.tmp"; then
    echo "configure_model.sh: no constant $name in $source" >&2
    exit 1
  fi
  sed -i "s/^  $name: [^;]*;/  $name: $value;/" "$output.tmp"
done
mv "$output.tmp" "$output"
