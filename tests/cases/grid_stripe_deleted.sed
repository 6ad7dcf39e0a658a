# Deletes one VDD strap of the cluster on M9.
/^      NEW M9 4000 + SHAPE STRIPE ( 350703 1071 ) ( 350703 210140 )$/d
