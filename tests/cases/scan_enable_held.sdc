# the capture mode with scan_en held by case analysis: no path starts at
# scan_en, so the check must fail
set lf_mode capture
source constraints/lanternfish.sdc
set_case_analysis 0 [get_ports scan_en]
