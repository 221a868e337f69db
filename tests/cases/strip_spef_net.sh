#!/bin/sh
# copy a SPEF without the parasitics of one net
awk -v net="$2" '
  $1 == "*D_NET" && $2 == net { skip = 1; found = 1 }
  !skip { print }
  skip && $1 == "*END" { skip = 0 }
  END { if (!found) exit 1 }
' "$1" > "$3"
