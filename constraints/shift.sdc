#==============================================================================
# shift.sdc  Scan shift mode constraints
#==============================================================================

# Shift mode: the chains load from the input bus and unload on the track bus
set_case_analysis 1 [get_ports scan_en]

source constraints/scan.sdc
