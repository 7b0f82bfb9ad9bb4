#!/bin/sh
# checks/views_changed.sh [release views] [views]
set -eu

release=${1:-build/views}
views=${2:-build/eco/views}
top=ocotillo_xcvr
out=build/checks/views_changed
rm -rf "$out"
mkdir -p "$out"

for folder in "$release" "$views"; do
  [ -d "$folder" ] || { echo "views_changed: no folder $folder"; exit 1; }
done

# The extraction writes its run's date into every SPEF, and a GDS holds the time it was written, so those
# lines and records are left out of the comparison.
same() {
  case $1 in
    *.spef)
      sed '/^\*DATE/d' "$2" > "$out/release.spef"
      sed '/^\*DATE/d' "$3" | cmp -s - "$out/release.spef"
      ;;
    *.gds)
      cmp -s "$2" "$3" || strmcmp "$2" "$3" > "$out/$1.log" 2>&1
      ;;
    *)
      cmp -s "$2" "$3"
      ;;
  esac
}

echo "hand-off files of $views against $release"
changed=0
for name in $( { ls "$release"; ls "$views"; } | grep -E "^$top.*\.(lib|sdc|lef|v|gds|spef)\$" | sort -u); do
  if [ ! -f "$views/$name" ]; then
    result="only in $release"
  elif [ ! -f "$release/$name" ]; then
    result="only in $views"
  elif same "$name" "$release/$name" "$views/$name"; then
    result=same
  else
    result=differs
  fi
  [ "$result" = same ] || changed=$((changed + 1))
  printf '  %-36s %s\n' "$name" "$result"
done
echo "FIGURE views_changed $changed"
