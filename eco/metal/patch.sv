// Band mask at the base netlist's cut points and metal hooks, for the spare cells of the metal revision.
module band_mask_patch (
  // ADDRESS AND WRITE
  input  logic [15:2] apb_paddr,
  input  logic        apb_pwrite,
  input  logic        apb_pstrb0,
  input  logic [5:0]  apb_pwdata,
  input  logic        clear_step,
  input  logic        reg_write,

  // CUT NETS, BASE VALUES
  input  logic [5:0]  prdata_next_base,
  input  logic [2:0]  stage5_band,

  // NEW REGISTERS
  input  logic [5:0]  reg_band_mask,
  input  logic [5:0]  band_mask_shadow,

  // CUT NETS AND HOOK INPUTS, NEW VALUES
  output logic        config_hit_extra,   // the configuration hook's second input, 0 in the base
  output logic [5:0]  prdata_next,
  output logic        accept_open,        // the acceptance hook's second input, 1 in the base
  output logic        band_mask_gate_en,
  output logic [5:0]  reg_band_mask_next
);

  logic hit_band_mask;
  logic read_band_mask;
  logic masked;

  assign hit_band_mask = apb_paddr == 14'h1F;

  // The configuration hook ORs the new address into the configuration decode, and so into the map decode
  // and the register write that the base builds from it.
  assign config_hit_extra = hit_band_mask;

  // REGISTER
  assign band_mask_gate_en  = clear_step || (reg_write && hit_band_mask && apb_pstrb0);
  assign reg_band_mask_next = clear_step ? 6'd0 : apb_pwdata;

  // READ BACK
  // The base answers an access to 0x07C with zero data, and no debug window completes on that address,
  // so the mask is ORed into the base's response.
  assign read_band_mask = hit_band_mask && !apb_pwrite;
  assign prdata_next    = prdata_next_base | (read_band_mask ? reg_band_mask : 6'd0);

  // ACCEPTANCE
  // Band indices 6 and 7 have no mask bit and are never masked.
  assign masked = stage5_band < 3'd6 && band_mask_shadow[stage5_band < 3'd6 ? stage5_band : 3'd0];
  assign accept_open = !masked;

endmodule
