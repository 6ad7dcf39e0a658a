#==============================================================================
# lane_port_hold_cell.sed
# Lane netlist with a port buffer resized apart from its DEF
#==============================================================================

# The buffer of fill_data[0] becomes a hold cell in the netlist only.
s/^ BUFx2_ASAP7_75t_L \(input[0-9]*\) (\.A(fill_data\[0\])/ HB1xp67_ASAP7_75t_L \1 (.A(fill_data[0])/
