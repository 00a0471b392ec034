# scan_en held low again by case analysis, as every sign-off mode holds it
# Expect: no path timed from scan_en

set_case_analysis 0 [get_ports scan_en]
