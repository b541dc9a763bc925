include = ["signoff/apricot.limits.toml", "signoff/apricot_common.toml"]
design = "design.json"

# Release 1.2's layout: the flow's work folder and variant, after the
# second repair pass on the routed database (eco2), after the first pass
# alone (-D variant=eco), or the routed layout without repair
# (-D variant=base).
[vars]
work = "apricot"
variant = "eco2"

[files]
synth = "build/$work/results/asap7/apricot/base/1_2_yosys.v"
odb = "build/$work/results/asap7/apricot/$variant/6_final.odb"
gds = "build/$work/results/asap7/apricot/$variant/6_final.gds"
