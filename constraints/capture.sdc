#==============================================================================
# capture.sdc  Scan capture mode constraints
#==============================================================================

# Capture mode: functional paths at the scan clock
set_case_analysis 0 [get_ports scan_en]

source constraints/scan.sdc
