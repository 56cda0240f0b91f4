# patch port              binding       base object
apb_paddr[15:2]           port          apb_paddr[15:2]
apb_pwrite                port          apb_pwrite
apb_pstrb0                port          apb_pstrb[0]
apb_pwdata[5:0]           port          apb_pwdata[5:0]
clear_step                cut           u_apb.clear_step
reg_write                 cut           u_apb.reg_write
prdata_next_base[5:0]     pin           u_apb.apb_prdata[5:0]/D
stage5_band[2:0]          register      u_peak.stage5_band[2:0]
reg_band_mask[5:0]        new_q         u_apb.reg_band_mask[5:0]
band_mask_shadow[5:0]     new_q         u_apb.u_cdc.rows_shadow[101:96]
config_hit_extra          replaces_pin  u_apb.u_config_hook.u_cell/B
prdata_next[5:0]          replaces_pin  u_apb.apb_prdata[5:0]/D
accept_open               replaces_pin  u_peak.u_accept_hook.u_cell/B
band_mask_gate_en         gate_en       u_apb.u_cg_band_mask
reg_band_mask_next[5:0]   new_d         u_apb.reg_band_mask[5:0]
