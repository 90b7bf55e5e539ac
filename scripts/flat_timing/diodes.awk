FNR == 1 {
  pass++
}

$1 == "*D_NET" {
  net = $2
  section = "conn"
}
$1 == "*CAP" {
  section = "cap"
}
$1 == "*RES" {
  section = "res"
}

# DIODES AND THEIR NETS
pass == 1 && $1 == "*I" && $5 == "sg13g2_antennanp" {
  diodes++
  owner[$2] = net
  node[$2] = net ":" (1000000 + diodes)
  count[net]++
}
pass == 1 {
  next
}

# DIODE PINS AS NET NODES
$1 == "*D_NET" && (net in count) {
  $3 = sprintf("%.6g", $3 + count[net] * capacitance)
}
$1 == "*I" && ($2 in owner) {
  next
}
(section == "cap" || section == "res") && NF >= 3 {
  for (field = 2; field < NF; field++) {
    if ($field in owner) {
      pin = $field
      $field = node[pin]
      if (section == "cap" && NF == 3) {
        $NF = sprintf("%.6g", $NF + capacitance)
        loaded[pin] = 1
      }
    }
  }
}
{
  print
}

END {
  for (pin in owner) {
    if (!(pin in loaded)) {
      print "diode pin " pin " has no ground capacitance in the extraction" > "/dev/stderr"
      exit 1
    }
  }
}
