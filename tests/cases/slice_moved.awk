# Slice 2 placed 0.48 um east of its place in the top
/^ *- u_slice2 ctc_slice / {
  if (match($0, /\( *-?[0-9]+ /)) {
    x = substr($0, RSTART + 1, RLENGTH - 2) + 480
    $0 = substr($0, 1, RSTART) " " x " " substr($0, RSTART + RLENGTH)
    moved = 1
  }
}

{ print }

END {
  if (!moved) {
    exit 1
  }
}
