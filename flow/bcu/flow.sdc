source $::env(BCU_ROOT)/constraints/bcu_func.sdc

# the flow times operation and shift in one pass, so scan_enable is left free and the scan paths get hold repair
unset_case_analysis [get_ports scan_enable]

# scan_enable switches only between shift and capture, at the 100 MHz shift rate that bcu_shift.sdc checks;
# there is no at-speed scan, so its setup to the scan flops and clock gates at 1.2 GHz is no real path
set_false_path -setup -from [get_ports scan_enable]

# bcu_func.sdc's setup false path from scan_in stays: the flow's one pass at 1.2 GHz has no real scan_in path,
# since scan_in is used in shift only, at 100 MHz, and its hold is still repaired

# the tiles' timing view gives their input pins no slew limit, so without this the flow's slew repair left
# long top wires into them unbuffered: 204 tile input pins read over 320 ps at SS on the second rebuild (up to
# 630 ps), which only the ECO then met. The library's limit, set on the design, applies to every pin that has
# none, so repair_design after placement and after global routing meets it at the tiles' pins as well. The
# value is the library's default_max_transition (320 ps), the limit that sign-off holds every pin to
set_max_transition 320 [current_design]
