# A trial of a power grid on a routed top, for the IR analysis only: the grid of IR_TRIAL_SOURCE is taken off
# and built again from IR_TRIAL_PDN (a version of flow/bcu/pdn.tcl), and the result is written to
# IR_TRIAL_DB. Signal wires, cells and their places are left as they are, so that a grid that changes only the
# layers without signals (M8, M9) can be judged at virus power before the flow is run again with it. The
# database is not a layout: where a trial grid crosses signal wires it shorts them, and no check reads it
# but scripts/ir_virus.tcl.
read_db $::env(IR_TRIAL_SOURCE)
pdngen -ripup
pdngen -reset
source $::env(IR_TRIAL_PDN)
pdngen
write_db $::env(IR_TRIAL_DB)
