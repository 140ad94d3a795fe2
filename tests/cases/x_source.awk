# Copies a netlist written by OpenROAD to stdout with every input of the
# cell that drives output port $port tied to 1'bx, for the own four-state
# simulation fault:   awk -v port=m2s_req_valid -f x_source.awk top.v

/^ *[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL) / {
  held = 1
  statement = ""
}

held {
  statement = statement $0 "\n"
  if ($0 !~ /\);$/) {
    next
  }
  held = 0
  if (statement ~ ("\\.(Y|Q|QN)\\(" port "\\)")) {
    count = split(statement, part, /\./)
    statement = part[1]
    for (position = 2; position <= count; position++) {
      if (part[position] !~ ("^(Y|Q|QN)\\(" port "\\)") && part[position] ~ /^[A-Z][A-Z0-9]*\(/) {
        sub(/\([^)]*\)/, "(1'bx)", part[position])
      }
      statement = statement "." part[position]
    }
    found = 1
  }
  printf "%s", statement
  next
}

{
  print
}

END {
  if (!found) {
    print "x_source.awk: no cell drives " port > "/dev/stderr"
    exit 1
  }
}
