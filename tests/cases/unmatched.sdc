# The project's constraints plus one exception that names a flop the
# netlist lacks.
source [file join [file dirname [info script]] ../../constraints/func.sdc]

set_false_path -hold -to [get_pins u_sync.no_such_flop/D] ;# matches nothing, on purpose
