#!/bin/sh
# copy a SPEF without the parasitics of one net, named as in the file or
# through its name map. with the name output-only, the first net that
# connects one driver to one output port and nothing else is removed, and
# its name is printed.
awk -v net="$2" -v out="$3" '
  $1 == "*NAME_MAP" { in_map = 1; print > out; next }
  in_map && $1 ~ /^\*[0-9]+$/ { name[$1] = $2 }
  in_map && $1 ~ /^\*[A-Z_]+$/ { in_map = 0 }
  $1 == "*D_NET" {
    inside = 1; lines = 0; drivers = 0; outputs = 0; others = 0
    this = ($2 in name) ? name[$2] : $2
    chosen = $2 == net || this == net
  }
  !inside { print > out; next }

  { block[++lines] = $0 }
  $1 == "*I" { if ($3 == "O") drivers++; else others++ }
  $1 == "*P" { if ($3 == "O") outputs++; else others++ }

  $1 == "*END" {
    inside = 0
    if (net == "output-only")
      chosen = drivers == 1 && outputs == 1 && others == 0
    if (chosen && !found) {
      found = 1
      if (net == "output-only")
        print this
    } else {
      for (line = 1; line <= lines; line++)
        print block[line] > out
    }
  }
  END { if (!found) exit 1 }
' "$1"
