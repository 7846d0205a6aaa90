// read path of the veto release as a correction of the base's next read data: SLICES_VETOED at 0x034, VETO in bit
// 30 of each COND_CTRL and the new ID. the base's valid flag takes its reset, so take is low in reset.
module veto_read_patch (
  input  logic [31:0] rdata_next,
  input  logic        error_next,
  input  logic        valid_next,
  input  logic        ar_held,
  input  logic        ar_unaligned,
  input  logic [9:0]  ar_index,
  input  logic [31:0] slices_vetoed,
  input  logic [23:0] shadow_veto,
  output logic [31:0] rdata_patched,
  output logic        error_patched
);

  logic take;
  logic id_read;
  logic vetoed_read;
  logic veto_read;

  assign take = valid_next & ar_held & ~ar_unaligned;
  assign id_read = ar_index == 10'h000;
  assign vetoed_read = ar_index == 10'h00D;

  always_comb begin
    veto_read = 1'b0;
    for (int c = 0; c < 24; c++) begin
      veto_read = veto_read | ((ar_index == 10'(64 + 4 * c + 2)) & shadow_veto[c]);
    end
  end

  always_comb begin
    rdata_patched = rdata_next | ({32{take & vetoed_read}} & slices_vetoed);
    rdata_patched[30] = rdata_patched[30] | (take & veto_read);
    rdata_patched[1] = rdata_patched[1] | (take & id_read);
    rdata_patched[0] = (rdata_next[0] & ~(take & id_read)) | (take & vetoed_read & slices_vetoed[0]);
  end

  assign error_patched = error_next & ~(take & vetoed_read);

endmodule
