#==============================================================================
# lane_hold_cut.sed
# Lane netlist with two broken hold buffers
#==============================================================================

# hold10000 gets a master that no LEF file holds, and the input of
# hold10001 moves to a net that nothing drives.
s/^ BUFx2_ASAP7_75t_L hold10000 (/ BUFx2_ASAP7_75t_Z hold10000 (/
s/^\( BUFx2_ASAP7_75t_L hold10001 (\.A([^)]*\))/\1_cut)/
