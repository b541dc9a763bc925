`verilator_config
tracing_off -file "*/models/*"
tracing_off -file "*/icg_model.v"
tracing_off -file "*/apricot_model_pkg.sv"
