tb/dsf_ref_pkg.sv
tb/mallee_dsf_tb.sv
