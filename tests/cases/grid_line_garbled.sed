# Misspells the shape of one lane rail, a line that the grid comparison
# must refuse to read.
s/^\(      NEW M2 18 + \)SHAPE\( FOLLOWPIN ( 19980 178470 ) ( 93204 178470 )\)$/\1SHAP\2/
