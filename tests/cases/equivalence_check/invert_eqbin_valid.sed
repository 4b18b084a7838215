# Deliberate test bug, never part of the design
# Put an inverter in front of the data input of u_eq.eqbin_valid, so the eqbin_valid port is high during
# a core reset and the complement of the equalizer's valid after it.

# Declare the new net
0,/^ wire /s/^ wire / wire test_bug_eqbin_valid_d;\n wire /

# Move the register onto the new net and drive it from the old one through the inverter
/^ [A-Za-z0-9_]* \\u_eq\.eqbin_valid\$_SDFF_PP0_ /,/));$/ {
  /^    \.D(.*),$/ {
    h
    s/^    \.D(.*),$/    .D(test_bug_eqbin_valid_d),/
  }
  /));$/ {
    G
    s/\n    \.D(\(.*\)),$/\n INVx1_ASAP7_75t_R test_bug_inverter (.A(\1),\n    .Y(test_bug_eqbin_valid_d));/
  }
}
