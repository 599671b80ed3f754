`verilator_config

// kit cell models are read only for their ports
lint_off -file "*/stdcell/asap7sc7p5t_*"

// the line reset feeds reset synchronizers and their release gate
lint_off -rule SYNCASYNCNET -file "*rtl/srs.sv"
