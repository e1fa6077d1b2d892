# Cuts one scan chain at its middle flop and writes the errors the shift bench must report.

# CHAIN REPORT
FNR == NR {
  if ($1 == "chain") {
    current = $2
    position = 0
    if (current == chain) {
      listed = $3
      middle = int(listed / 2)
    }
  } else if (current == chain && ++position == middle) {
    target = $1
  }
  next
}

# NETLIST
FNR == 1 {
  if (target == "") {
    print "chain " chain " is not in the report" > "/dev/stderr"
    exit 1
  }
  gsub(/\\/, "", target)
  target = "\\" target " "
}

index($0, target) {
  inside = 1
}

inside && /\.SI\(/ {
  cuts += sub(/\.SI\([^)]*\)/, ".SI(1'b0)")
}

inside && /\);/ {
  inside = 0
}

{
  print
}

END {
  if (cuts != 1) {
    print "found " cuts + 0 " SI pins of " target ", not one" > "/dev/stderr"
    exit 1
  }
  print "chain " chain ": " listed - middle + 1 " shifts through, " listed " flops listed" > expect
  print "chain " chain ": " > expect
}
