# Misspells the placement of one spare gate, a line that the spare
# inventory must refuse to read.
s/^\(    - spare_g05_nor2_0 NOR2x1_ASAP7_75t_L + \)FIXED (/\1FIXD (/
