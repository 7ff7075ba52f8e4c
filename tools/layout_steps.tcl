# EXTRACTION
# Parasitics of a routed database for timing, with the kit's rules.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# ROUTED REPAIR
# Setup and hold repair on a routed database against its extracted
# parasitics. Each round routes its changes, extracts again and is undone if
# it loses.
proc repair_routed {setup_margin hold_margin rules drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]
}
