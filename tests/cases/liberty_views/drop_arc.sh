#!/bin/sh
# deliberate test bug: the setup arc of pkt_valid is taken out of a scratch copy of the func_full slow view
set -eu
views=${1:-build/views}
scratch=${2:-build/checks/liberty_views_drop_arc}
view=ocotillo_xcvr_func_full_slow.lib

rm -rf "$scratch"
mkdir -p "$scratch"
cp "$views"/ocotillo_xcvr_*.lib "$scratch"/
awk '
  /^    pin\("pkt_valid"\)/ { inside = 1 }
  inside && /^      timing\(\) \{/ { group = $0; held = 1; next }
  held {
    group = group "\n" $0
    if ($0 ~ /^      \}/) {
      held = 0
      if (group ~ /timing_type : setup_rising;/ && !dropped) { dropped = 1; next }
      print group
    }
    next
  }
  { print }
  END { if (!dropped) exit 1 }
' "$views/$view" > "$scratch/$view"
echo "setup arc of pkt_valid taken out of $scratch/$view"
