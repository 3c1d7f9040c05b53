# test controls
# Scan enable and test mode are static within a mode: low in func, high in shift.
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]
