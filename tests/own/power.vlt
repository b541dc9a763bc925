`verilator_config
// The trace holds the netlist's nets and the bench's signals. Tracing is
// off in the cells and the SRAM model, which would only make the dump
// larger: a file's tracing_off also drops every instance below it.
tracing_off -file "*/asap7_cells.v"
tracing_off -file "*/fakeram_256x128.v"
tracing_off -file "*/apricot_model_pkg.sv"
