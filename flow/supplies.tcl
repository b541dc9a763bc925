# Buffers and resized cells from this stage join the supply nets.
global_connect
