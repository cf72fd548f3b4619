module rmt_ecc_decode (
  input  logic [63:0] word,
  output logic [55:0] data,
  output logic        single,
  output logic        uncorrectable,
  output logic [7:0]  syndrome
);

  // must match the matrix of rmt_ecc_encode
  localparam logic [447:0] ROW_MASK = {
    56'hed348d221a4420,
    56'hdaaa4a91152210,
    56'hb65926488c9108,
    56'h71c711c4438884,
    56'h0fc0f03c207842,
    56'h003ff003e007c1,
    56'h00000fffe0003f,
    56'h000000001fffff
  };

  logic [4:1] low_at_least;
  logic [4:1] high_at_least;
  logic       heavy;
  logic       odd;

  function automatic logic [4:1] at_least(input logic [3:0] bits);
    at_least[1] = |bits;
    at_least[2] = (bits[0] && bits[1]) || (bits[0] && bits[2]) || (bits[0] && bits[3]) || (bits[1] && bits[2]) || (bits[1] && bits[3]) || (bits[2] && bits[3]);
    at_least[3] = (bits[0] && bits[1] && bits[2]) || (bits[0] && bits[1] && bits[3]) || (bits[0] && bits[2] && bits[3]) || (bits[1] && bits[2] && bits[3]);
    at_least[4] = &bits;
  endfunction

  // syndrome
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      syndrome[k] = ^(word[55:0] & ROW_MASK[56 * k +: 56]) ^ word[56 + k];
    end
  end

  // correction
  always_comb begin
    logic [7:0] column;
    for (int i = 0; i < 56; i++) begin
      for (int k = 0; k < 8; k++) begin
        column[k] = ROW_MASK[56 * k + i];
      end
      data[i] = word[i] ^ (syndrome == column);
    end
  end

  // flags, with the weight tested as thresholds of each half so that no adder follows the syndrome
  assign low_at_least = at_least(syndrome[3:0]);
  assign high_at_least = at_least(syndrome[7:4]);
  assign heavy = low_at_least[4] || high_at_least[4] || (low_at_least[1] && high_at_least[3]) || (low_at_least[2] && high_at_least[2]) || (low_at_least[3] && high_at_least[1]);

  // every column has odd weight, so the parity of the word equals the parity of the syndrome and
  // is taken from the word directly to keep it beside the syndrome tree rather than after it
  assign odd = ^word;

  // every weight-1 syndrome names a check bit and every weight-3 one a data bit
  assign single = odd && !heavy;
  assign uncorrectable = (syndrome != 8'h00) && !single;

endmodule
