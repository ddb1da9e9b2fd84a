#!/bin/sh
# Content stamps: STAMPS/FILE.sha256 holds the hash of FILE and is written only when the hash
# changes, so that a rule that names the stamp is redone on a change of content, not of date.
stamps=$1
shift
sha256sum "$@" | while IFS= read -r line; do
  file=${line#*  }
  stamp=$stamps/$file.sha256
  old=
  if [ -f "$stamp" ]; then
    IFS= read -r old < "$stamp"
  fi
  if [ "$old" != "$line" ]; then
    mkdir -p "$(dirname "$stamp")"
    printf '%s\n' "$line" > "$stamp.new"
    mv -f "$stamp.new" "$stamp"
  fi
done
