# Placement repair of the test_mode net

# The flow's constraints hold test_mode at 0, and repair_design skips a net
# held constant: it left the top's test_mode net, about 245 fF across the die,
# on the port's driver, with 5.6 ns of slew at SS, and that slew reached the
# ready outputs through the core reset's bypass gate. The case analysis is
# lifted for this stage's repair alone; the next stage reads the constraints
# again.
unset_case_analysis [get_ports test_mode]
puts "pre_resize: test_mode repaired as a signal net"
