# Functional and BIST paths in one set of constraints
unset_case_analysis [get_ports mbist_en]
