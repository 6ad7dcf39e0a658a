# Doubles the width of one VSS rail of the lane on M1.
s/^\(      NEW M1 \)18\( + SHAPE FOLLOWPIN ( 19980 178740 ) ( 93204 178740 )\)$/\136\2/
