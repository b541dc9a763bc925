patience = 4

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into twelve chains after synthesis"

[power]
mode = "func"
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "idle_end_ns"

# Register names are the netlist's: a flop that drives a module port takes the port's name.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req", "u_ring.status_ack", "u_sync.cfg_ack", "u_sync.reload_req", "u_sync.status_req"]
reason = "request and acknowledge of the configuration and status handshakes, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_data", "u_sync.status_data"]
reason = "configuration word and status snapshot, held until the synchronized request captures them"

# hand-off views, as make views-commit copied them from build/views
[[rebuilt]]
committed = "views/apricot.lef"
built = "build/views/apricot.lef"

[[rebuilt]]
committed = "views/apricot_ss.lib"
built = "build/views/apricot_ss.lib"

[[rebuilt]]
committed = "views/apricot_tt.lib"
built = "build/views/apricot_tt.lib"

[[rebuilt]]
committed = "views/apricot_ff.lib"
built = "build/views/apricot_ff.lib"

[[rebuilt]]
committed = "views/func.sdc"
built = "build/views/func.sdc"

[[rebuilt]]
committed = "views/shift.sdc"
built = "build/views/shift.sdc"
