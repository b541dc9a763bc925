include = ["signoff/apricot.limits.toml", "signoff/apricot_common.toml"]
design = "build/eco/src/design.json"

# The handshake reset ECO on the status ECO's layout: the RTL, testbench
# and model of the copy that make eco-src patches, the netlist that make
# eco-synth synthesizes from it, and the layout of make handshake.
[vars]
work = "apricot"
variant = "handshake"

[files]
synth = "build/eco/synth/results/asap7/apricot/base/1_2_yosys.v"
odb = "build/$work/results/asap7/apricot/$variant/6_final.odb"
gds = "build/$work/results/asap7/apricot/$variant/6_final.gds"

[frozen]
start = "build/$work/results/asap7/apricot/status/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_ring.ring_rst_qq"]
reason = "The ECO adds the register u_ring.ring_rst_qq, a sink of ring_clk's tree on ring_rst_q's leaf, with an inverter and an AND gate, and moves gate inputs; no start cell moves or is removed."

# the size of the change: three new cells, none removed, resized or moved
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
