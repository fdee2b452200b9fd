# The top's pin psel placed 0.432 um higher on the west edge
/^ *- psel \+ NET / {
  in_psel = 1
}

in_psel && /\+ (PLACED|FIXED) \(/ {
  if (match($0, /\( *-?[0-9]+ +-?[0-9]+ *\)/)) {
    split(substr($0, RSTART + 1, RLENGTH - 2), point, " ")
    $0 = substr($0, 1, RSTART - 1) "( " point[1] " " point[2] + 432 " )" substr($0, RSTART + RLENGTH)
    moved = 1
  }
  in_psel = 0
}

{ print }

END {
  if (!moved) {
    exit 1
  }
}
