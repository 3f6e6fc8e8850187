# test_mode is held by case analysis in each mode's constraints, and the resizer leaves a constant net alone.
# Its net runs from the pin to all eight tiles and to the top's test logic, and after placement and the tree
# it read 915 ps of slew at SS at its far end (limit 320). From global routing on it is released, so that the
# repair of slew and load after global routing buffers it, and it is kept out of timing repair: it is static
# in every mode, and sign-off times each mode with it held.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# the stock repair of slew and load after global routing reads its margin here, so that it holds for this
# stage alone. Extraction reads slews up to half again as high as the global route's estimate on long
# nets, and their far pins read highest at FF, where a 133-pin net rose from 224 to 341 ps.
set ::env(SLEW_MARGIN) 30
