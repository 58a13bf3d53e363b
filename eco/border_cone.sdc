# Budget of the border cone at the slow corner, in ps

# The registers' outputs start it. The selects come through the layout's
# own select cells about 130 ps later, and the speckle term of the output
# register's input about 240 ps later.
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [all_inputs]
set_input_delay 130 -clock virtual [get_ports {use_context use_config}]
set_input_delay 240 -clock virtual [get_ports speckle_term]

# Leave half of the 770 ps that the output register allows for the wires
# between the clusters
set_output_delay 615 -clock virtual [all_outputs]
