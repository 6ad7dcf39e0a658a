# Moves one of the lane's VDD vias from M5 to M6 1 um east, off its M5
# strap.
s/^\(      NEW M5 0 + SHAPE STRIPE ( \)110280 176310\( ) via5_6_120_288_1_2_58_322\)$/\1111280 176310\2/
