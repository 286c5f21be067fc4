#!/usr/bin/env bash
# ============================================================================
# snapshot.sh : copies of a running check's folder at intervals
# ============================================================================

# Usage: snapshot.sh WATCHED SNAPSHOTS SECONDS -- COMMAND...
# Files over 4 MB are listed but not copied, and files that did not change
# since the last copy are hard links to it.

set -uo pipefail

watched=$1
snapshots=$2
interval=$3
shift 3
[[ ${1:-} == -- ]] && shift

rm -rf "$snapshots" && mkdir -p "$snapshots"
last=

take() {
  local dir
  dir=$snapshots/$(printf '%04d' "$1")_$(date +%H%M%S)
  mkdir -p "$dir/files"
  if [[ ! -d $watched ]]; then
    echo "absent" > "$dir/listing.txt"
    return
  fi
  (cd "$watched" && find . -type f -printf '%TT %10s %p\n' | sort -k 3) > "$dir/listing.txt"
  rsync -a --max-size=4m ${last:+--link-dest="$(realpath "$last")/files"} "$watched/" "$dir/files/" 2> /dev/null
  last=$dir
}

"$@" &
command_pid=$!

count=0
while kill -0 "$command_pid" 2> /dev/null; do
  take "$count"
  count=$((count + 1))
  for _ in $(seq "$interval"); do
    kill -0 "$command_pid" 2> /dev/null || break
    sleep 1
  done
done

wait "$command_pid"
status=$?
take "$count"
exit $status
