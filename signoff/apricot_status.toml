include = ["signoff/apricot.limits.toml", "signoff/apricot_common.toml"]
design = "build/eco/src/design.json"

# The status ECO on release 1.2's layout: the RTL, testbench and model of
# the copy that make eco-src patches, the netlist that make eco-synth
# synthesizes from it, and the layout of make status.
[vars]
work = "apricot"
variant = "status"

[files]
synth = "build/eco/synth/results/asap7/apricot/base/1_2_yosys.v"
odb = "build/$work/results/asap7/apricot/$variant/6_final.odb"
gds = "build/$work/results/asap7/apricot/$variant/6_final.gds"

[frozen]
start = "build/$work/results/asap7/apricot/eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "The status ECO makes one gate of the ring side's status acknowledge a NAND gate of the same footprint; no cell moves and the clock tree and pins stay."

# the size of the change: one gate of a new type in the old one's place,
# whether counted as resized or as removed and added
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "cells_moved"
max = 0
