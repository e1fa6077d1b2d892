# Ties low the enable of every clock gate, as if reset had closed it for good.

/^ *ICGx[0-9a-zA-Z]*_ASAP7_75t_/ {
  inside = 1
}

inside && /\.ENA\(/ {
  closed += sub(/\.ENA\([^)]*\)/, ".ENA(1'b0)")
}

inside && /\);/ {
  inside = 0
}

{
  print
}

END {
  if (closed == 0) {
    print "the netlist has no clock gate" > "/dev/stderr"
    exit 1
  }
  print closed " clock gates closed" > "/dev/stderr"
}
