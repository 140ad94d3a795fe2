# Breaks a SPEF for the own flat timing faults, writing it to stdout.
#   awk -v fault=units     every capacitance 20 times larger, and the first
#                          net driven by a logic cell left out
#   awk -v fault=leaf -v pin=u_slice_3:core_clk
#                          resistance and capacitance of the net that reaches
#                          that pin 10 times larger

BEGIN {
  if (fault != "units" && fault != "leaf") {
    print "spef_faults.awk: fault must be units or leaf" > "/dev/stderr"
    exit 1
  }
}

# A SPEF with a name map spells the instance of the pin by its index.
/^\*NAME_MAP/ {
  mapping = 1
}

mapping && /^\*[0-9]+ / {
  if (fault == "leaf" && pin != "" && $2 == substr(pin, 1, index(pin, ":") - 1)) {
    mapped_pin = $1 substr(pin, index(pin, ":"))
  }
}

fault == "units" && /^\*C_UNIT / {
  print "*C_UNIT " $2 * 20 " " $3
  next
}

/^\*D_NET / {
  mapping = 0
  held = 1
  count = 0
}

held {
  lines[++count] = $0
  if ($1 != "*END") {
    next
  }
  held = 0

  driven = 0
  reaches_pin = 0
  for (line = 1; line <= count; line++) {
    if (lines[line] ~ /^\*I [^ ]+ O/ && lines[line] !~ /\*D TIE/) {
      driven = 1
    }
    split(lines[line], field, " ")
    if (fault == "leaf" && field[1] == "*I" && (field[2] == pin || field[2] == mapped_pin)) {
      reaches_pin = 1
    }
  }
  if (fault == "units" && driven && !dropped) {
    dropped = 1
    next
  }

  section = ""
  for (line = 1; line <= count; line++) {
    text = lines[line]
    split(text, field, " ")
    if (field[1] ~ /^\*(CONN|CAP|RES|END)$/) {
      section = field[1]
    } else if (reaches_pin && (section == "*CAP" || section == "*RES" || field[1] == "*D_NET")) {
      last = split(text, word, " ")
      word[last] = word[last] * 10
      text = word[1]
      for (position = 2; position <= last; position++) {
        text = text " " word[position]
      }
    }
    print text
  }
  next
}

{
  print
}
