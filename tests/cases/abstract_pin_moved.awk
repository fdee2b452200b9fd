# Pin mc_fill_data[5] one M5 track (48 nm) east
/^ *PIN mc_fill_data\[5\] *$/ {
  inside = 1
}

inside && !moved && $1 == "RECT" {
  $2 += 0.048
  $4 += 0.048
  $0 = "        " $0
  moved = 1
}

{ print }

END {
  if (!moved) {
    exit 1
  }
}
