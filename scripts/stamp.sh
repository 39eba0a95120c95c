#!/usr/bin/env bash
# A stage's stamp holds its command line and the sha256 of each source, and is rewritten only when that text
# changes, so that make redoes the stage on a change of content, not of dates. A dry run (make -n or -q) keeps
# the old stamp as STAMP.keep, which the next run puts back.
set -euo pipefail

dry=
if [[ ${1:-} == --dry ]]; then dry=1; shift; fi
if [[ $# -ne 1 || -z ${STAMP_SETTINGS:-}${STAMP_SOURCES:-} ]]; then
  echo "stamp.sh: usage: STAMP_SETTINGS=... STAMP_SOURCES=... stamp.sh [--dry] STAMP; neither was given for ${1:-}" >&2
  exit 2
fi
stamp=$1
read -r -a sources <<< "${STAMP_SOURCES:-}"

# a dry run's stamp goes back (an empty keep: there was no stamp)
if [[ -f $stamp.keep ]]; then
  if [[ -s $stamp.keep ]]; then mv -f "$stamp.keep" "$stamp"; else rm -f "$stamp" "$stamp.keep"; fi
fi

new="settings ${STAMP_SETTINGS:-}"
if [[ ${#sources[@]} -gt 0 ]]; then
  # Under a dry run a source that an earlier stage would build (a lane view) may not exist yet: its line is
  # left out, which shows the stage as due.
  if [[ -n $dry ]]; then
    sums=$(sha256sum -- "${sources[@]}" 2> /dev/null || true)
  else
    sums=$(sha256sum -- "${sources[@]}") || { echo "stamp.sh: $stamp: a source of the stage is missing" >&2; exit 1; }
  fi
  new+=$'\n'$sums
fi

old=
[[ -f $stamp ]] && old=$(<"$stamp")
[[ $new == "$old" ]] && exit 0

# what changed, for the log
if [[ -z $old ]]; then
  echo "stamp: $stamp is new"
else
  changed=
  while IFS= read -r line; do
    [[ $'\n'$old$'\n' == *$'\n'"$line"$'\n'* ]] && continue
    if [[ $line == "settings "* ]]; then changed+=" settings"; else changed+=" ${line#*  }"; fi
  done <<< "$new"
  echo "stamp: $stamp changed:${changed:- a source fewer}"
fi

mkdir -p "$(dirname "$stamp")"
if [[ -n $dry ]]; then
  if [[ -f $stamp ]]; then cp -p "$stamp" "$stamp.keep"; else : > "$stamp.keep"; fi
fi
printf '%s\n' "$new" > "$stamp.tmp.$$"
mv -f "$stamp.tmp.$$" "$stamp"
