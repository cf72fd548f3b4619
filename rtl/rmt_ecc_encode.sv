module rmt_ecc_encode (
  input  logic [55:0] data,
  output logic [63:0] word
);

  // hsiao (64,56): the 56 data columns are all weight-3 patterns of 8 bits, so each row covers 21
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

  logic [7:0] check;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      check[k] = ^(data & ROW_MASK[56 * k +: 56]);
    end
  end

  assign word = {check, data};

endmodule
