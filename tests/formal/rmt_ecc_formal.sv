module rmt_ecc_formal (
  input logic [55:0] data,
  input logic [5:0]  first,
  input logic [5:0]  second
);

  logic [63:0] word;
  logic [63:0] one_flip;
  logic [63:0] two_flips;
  logic [55:0] clean_data;
  logic [55:0] single_data;
  logic [55:0] double_data;
  logic        clean_single;
  logic        clean_uncorrectable;
  logic        single_single;
  logic        single_uncorrectable;
  logic        double_single;
  logic        double_uncorrectable;
  logic [7:0]  clean_syndrome;
  logic [7:0]  single_syndrome;
  logic [7:0]  double_syndrome;

  rmt_ecc_encode u_encode (
    .data (data),
    .word (word)
  );

  assign one_flip = word ^ (64'h1 << first);
  assign two_flips = one_flip ^ (64'h1 << second);

  rmt_ecc_decode u_clean (
    .word          (word),
    .data          (clean_data),
    .single        (clean_single),
    .uncorrectable (clean_uncorrectable),
    .syndrome      (clean_syndrome)
  );

  rmt_ecc_decode u_single (
    .word          (one_flip),
    .data          (single_data),
    .single        (single_single),
    .uncorrectable (single_uncorrectable),
    .syndrome      (single_syndrome)
  );

  rmt_ecc_decode u_double (
    .word          (two_flips),
    .data          (double_data),
    .single        (double_single),
    .uncorrectable (double_uncorrectable),
    .syndrome      (double_syndrome)
  );

  always_comb begin
    if (data == 56'h0) begin
      assert (word == 64'h0);
    end
    assert (clean_data == data);
    assert (!clean_single && !clean_uncorrectable && clean_syndrome == 8'h00);
    assert (single_data == data);
    assert (single_single && !single_uncorrectable);
    if (first != second) begin
      assert (!double_single && double_uncorrectable);
    end
  end

endmodule
