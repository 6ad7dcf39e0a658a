#==============================================================================
# cluster_fast_func.sdc
# Cluster constraints of the 1.1 GHz grade, functional mode
#==============================================================================

set core_period 909
source constraints/cluster_func.sdc

#---- Scan inputs in functional mode ----
# scan_en is 0 at every SE pin in this mode, so a scan flop takes D and its
# SI pin is deselected. The core scan inputs reach only SI pins of the top's
# first flops and the lanes' scan_in pins, which inside a lane also reach
# only SI pins, so their setup paths carry no data at the core clock. The
# equivalence proofs of both levels, with scan_en at 0 and scan_in free,
# show that no register or output depends on them. Shift mode times these
# paths at its own period, and their hold checks stay.
set_false_path -setup -from $core_scan_in
