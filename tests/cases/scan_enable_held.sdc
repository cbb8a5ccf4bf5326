# the scan_enable mode with scan_en held by case analysis, as in capture: no
# path starts at scan_en, so the check must fail
set lf_mode scan_enable
source constraints/lanternfish.sdc
set_case_analysis 0 [get_ports scan_en]
