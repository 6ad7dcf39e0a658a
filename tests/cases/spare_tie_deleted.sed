# Deletes the TIEHI cell of grid group 3, which the spare inventory must
# report as an incomplete group.
/^    - spare_g03_tiehi /d
