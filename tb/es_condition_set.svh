class es_condition_set;
  string name;
  logic [63:0] mask [CONDITIONS];
  logic [11:0] threshold [CONDITIONS];
  bit enable [CONDITIONS];
  bit veto [CONDITIONS];

  function new(string name = "zero");
    this.name = name;
    for (int c = 0; c < CONDITIONS; c++) begin
      mask[c] = '0;
      threshold[c] = '0;
      enable[c] = 0;
      veto[c] = 0;
    end
  endfunction

  function es_condition_set copy(string name);
    es_condition_set other = new(name);
    for (int c = 0; c < CONDITIONS; c++) begin
      other.mask[c] = mask[c];
      other.threshold[c] = threshold[c];
      other.enable[c] = enable[c];
      other.veto[c] = veto[c];
    end
    return other;
  endfunction

  // register view, offsets 0x0, 0x4 and 0x8 of a condition
  function logic [31:0] read(logic [11:0] address);
    int c = int'((address - 12'h100) >> 4);
    case (address[3:2])
      2'd0: return mask[c][31:0];
      2'd1: return mask[c][63:32];
      2'd2: return {enable[c], veto[c], 18'b0, threshold[c]};
      default: return '0;
    endcase
  endfunction

  function void write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int c = int'((address - 12'h100) >> 4);
    logic [31:0] value = read(address);
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        value[8 * b +: 8] = data[8 * b +: 8];
    case (address[3:2])
      2'd0: mask[c][31:0] = value;
      2'd1: mask[c][63:32] = value;
      2'd2: begin
        threshold[c] = value[11:0];
        enable[c] = value[31];
        veto[c] = value[30];
      end
      default: ;
    endcase
  endfunction

  // counts are distinct hit channels, index 16 * partition + region
  function logic [23:0] evaluate(int counts [64]);
    logic [23:0] results = '0;
    for (int c = 0; c < CONDITIONS; c++) begin
      int sum = 0;
      for (int p = 0; p < LANES; p++)
        for (int r = 0; r < REGIONS; r++)
          if (mask[c][16 * p + r])
            sum += counts[16 * p + r];
      results[c] = enable[c] && (sum >= int'(threshold[c]));
    end
    return results;
  endfunction

  function logic [23:0] vetoes();
    logic [23:0] bits;
    for (int c = 0; c < CONDITIONS; c++)
      bits[c] = veto[c];
    return bits;
  endfunction

  // a slice needs a result without VETO and none with it
  function bit selects(logic [23:0] results);
    return (results & ~vetoes()) != '0 && (results & vetoes()) == '0;
  endfunction

  // a result without VETO and one with it, counted in SLICES_VETOED
  function bit vetoed(logic [23:0] results);
    return (results & ~vetoes()) != '0 && (results & vetoes()) != '0;
  endfunction
endclass
