# Breaks the slice's functional constraints for the own port budget faults,
# writing them to stdout: the core_clk hold budgets become a whole period,
# which no position meets, and the ring outputs match no slice pin.

/^set_(input|output)_delay .* -min [^ ]+ \$core_(inputs|outputs)$/ {
  $4 = 1000
  changed++
}

/^set ring_outputs \[get_ports / {
  sub(/\{[^}]*\}/, "{ring_hop_*}")
  changed++
}

{
  print
}

END {
  if (changed != 3) {
    print "budget_faults.awk: " changed " of 3 lines changed" > "/dev/stderr"
    exit 1
  }
}
