eco/veto_read_patch.sv
