#==============================================================================
# flat_fill_delay.sed
# Cluster constraints with the fill input delay raised
#==============================================================================

# 900 ps outside leaves the fill inputs too little of a 1000 ps period.
s/^\(set_input_delay  {\*}\$outside -max \)350\( \$fill_inputs\)$/\1900\2/
