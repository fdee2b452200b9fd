# Scan input of the 3000th scan flop tied low
/\.SI\(/ && ++flops == 3000 {
  if (!sub(/\.SI\([^)]*\)/, ".SI(1'b0)")) {
    exit 1
  }
  cut = 1
}

{ print }

END {
  if (!cut) {
    exit 1
  }
}
