# kind name and how it joins the base
register u_apb.reg_band_mask[0] clock=gate:u_apb.u_cg_band_mask reset=high anchor=u_apb.apb_prdata[0] d=patch scan_like=u_apb.reg_width[0] chain_like=u_apb.reg_width[0]
register u_apb.reg_band_mask[1] clock=gate:u_apb.u_cg_band_mask reset=high anchor=u_apb.apb_prdata[1] d=patch scan_like=u_apb.reg_width[0] chain_like=u_apb.reg_width[0]
register u_apb.reg_band_mask[2] clock=gate:u_apb.u_cg_band_mask reset=high anchor=u_apb.apb_prdata[2] d=patch scan_like=u_apb.reg_width[0] chain_like=u_apb.reg_width[0]
register u_apb.reg_band_mask[3] clock=gate:u_apb.u_cg_band_mask reset=high anchor=u_apb.apb_prdata[3] d=patch scan_like=u_apb.reg_width[0] chain_like=u_apb.reg_width[0]
register u_apb.reg_band_mask[4] clock=gate:u_apb.u_cg_band_mask reset=high anchor=u_apb.apb_prdata[4] d=patch scan_like=u_apb.reg_width[0] chain_like=u_apb.reg_width[0]
register u_apb.reg_band_mask[5] clock=gate:u_apb.u_cg_band_mask reset=high anchor=u_apb.apb_prdata[5] d=patch scan_like=u_apb.reg_width[0] chain_like=u_apb.reg_width[0]
register u_apb.u_cdc.rows_shadow[96] clock=leaf:u_apb.u_cdc.u_cg_rows.u_cell reset=like:u_apb.u_cdc.rows_shadow[0] d=new:u_apb.reg_band_mask[0] scan_like=u_apb.u_cdc.rows_shadow[0] chain_like=u_apb.u_cdc.rows_shadow[0]
register u_apb.u_cdc.rows_shadow[97] clock=leaf:u_apb.u_cdc.u_cg_rows.u_cell reset=like:u_apb.u_cdc.rows_shadow[0] d=new:u_apb.reg_band_mask[1] scan_like=u_apb.u_cdc.rows_shadow[0] chain_like=u_apb.u_cdc.rows_shadow[0]
register u_apb.u_cdc.rows_shadow[98] clock=leaf:u_apb.u_cdc.u_cg_rows.u_cell reset=like:u_apb.u_cdc.rows_shadow[0] d=new:u_apb.reg_band_mask[2] scan_like=u_apb.u_cdc.rows_shadow[0] chain_like=u_apb.u_cdc.rows_shadow[0]
register u_apb.u_cdc.rows_shadow[99] clock=leaf:u_apb.u_cdc.u_cg_rows.u_cell reset=like:u_apb.u_cdc.rows_shadow[0] d=new:u_apb.reg_band_mask[3] scan_like=u_apb.u_cdc.rows_shadow[0] chain_like=u_apb.u_cdc.rows_shadow[0]
register u_apb.u_cdc.rows_shadow[100] clock=leaf:u_apb.u_cdc.u_cg_rows.u_cell reset=like:u_apb.u_cdc.rows_shadow[0] d=new:u_apb.reg_band_mask[4] scan_like=u_apb.u_cdc.rows_shadow[0] chain_like=u_apb.u_cdc.rows_shadow[0]
register u_apb.u_cdc.rows_shadow[101] clock=leaf:u_apb.u_cdc.u_cg_rows.u_cell reset=like:u_apb.u_cdc.rows_shadow[0] d=new:u_apb.reg_band_mask[5] scan_like=u_apb.u_cdc.rows_shadow[0] chain_like=u_apb.u_cdc.rows_shadow[0]
gate u_apb.u_cg_band_mask clock=pclk scan_like=u_apb.u_cg_img_size.u_cell
