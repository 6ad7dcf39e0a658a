#==============================================================================
# clock_period.sdc
# Core clock period unless a speed grade has set it
#==============================================================================

# In ps. A grade's own constraint files set it before they read a mode's file.
if {![info exists core_period]} {
    set core_period 1000
}
