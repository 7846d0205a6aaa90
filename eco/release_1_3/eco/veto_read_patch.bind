# ports of the read path's correction and the nets of the routed top that they take: a register's pin as it stands
# before the edit, or the pin that an output drives after it
rdata_next[*]    pin    u_cfg.axil_rdata[*] D
error_next       pin    u_cfg.read_error D
valid_next       pin    u_cfg.axil_rvalid D
ar_held          pin    u_cfg.ar_held Q
ar_unaligned     pin    u_cfg.ar_unaligned Q
ar_index[*]      pin    u_cfg.ar_index[*] Q
slices_vetoed[*] pin    u_seq.slices_vetoed[*] Q
shadow_veto[*]   pin    u_cfg.g_condition[*].veto Q
rdata_patched[*] drives u_cfg.axil_rdata[*] D
error_patched    drives u_cfg.read_error D
