module walker_if_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             init_done,
  output logic             miss_valid,
  input  logic             miss_ready,
  output logic [63:0]      miss_data,
  input  logic             fill_valid,
  output logic             fill_ready,
  input  logic [63:0]      fill_data,
  input  logic [3:0]       mshr_valid,
  input  logic [3:0][29:0] mshr_page,
  input  logic [3:0][9:0]  mshr_key,
  output logic [3:0]       mshr_take,
  output logic [3:0]       sf_valid,
  input  logic [3:0]       sf_ready,
  output logic [29:0]      sf_page,
  output logic [9:0]       sf_key,
  output logic [23:0]      sf_sharers,
  output logic             sf_joined,
  input  logic             join_open,
  input  logic [29:0]      blk_page,
  output logic             join_valid,
  output logic [23:0]      join_sharers
);

  // test mode reset from the pin, early reset from the synchronizer
  logic rst;
  logic rst_early;

  rmt_reset_sync #(
    .EARLY (1'b1)
  ) u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b1),
    .rst_early (rst_early),
    .rst       (rst)
  );

  rmt_walker_if u_unit (.*);

  // frozen reference on the same pins
  logic        frozen_miss_valid;
  logic [63:0] frozen_miss_data;
  logic        frozen_fill_ready;
  logic [3:0]  frozen_mshr_take;
  logic [3:0]  frozen_sf_valid;
  logic [29:0] frozen_sf_page;
  logic [9:0]  frozen_sf_key;
  logic [23:0] frozen_sf_sharers;
  logic        frozen_sf_joined;
  logic        frozen_join_valid;
  logic [23:0] frozen_join_sharers;

  frozen_rmt_walker_if u_frozen (
    .clk          (clk),
    .rst          (rst),
    .init_done    (init_done),
    .miss_valid   (frozen_miss_valid),
    .miss_ready   (miss_ready),
    .miss_data    (frozen_miss_data),
    .fill_valid   (fill_valid),
    .fill_ready   (frozen_fill_ready),
    .fill_data    (fill_data),
    .mshr_valid   (mshr_valid),
    .mshr_page    (mshr_page),
    .mshr_key     (mshr_key),
    .mshr_take    (frozen_mshr_take),
    .sf_valid     (frozen_sf_valid),
    .sf_ready     (sf_ready),
    .sf_page      (frozen_sf_page),
    .sf_key       (frozen_sf_key),
    .sf_sharers   (frozen_sf_sharers),
    .sf_joined    (frozen_sf_joined),
    .join_open    (join_open),
    .blk_page     (blk_page),
    .join_valid   (frozen_join_valid),
    .join_sharers (frozen_join_sharers)
  );

  // both scanned in with the same state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_unit.miss_pointer == u_frozen.miss_pointer);
      assume (u_unit.miss_request_q == u_frozen.miss_request_q);
      assume (u_unit.miss_spare_valid == u_frozen.miss_spare_valid);
      assume (u_unit.miss_spare == u_frozen.miss_spare);
      assume (u_unit.miss_valid_q == u_frozen.miss_valid_q);
      assume (u_unit.fill_entry == u_frozen.fill_entry);
      assume (u_unit.fill_entry_valid == u_frozen.fill_entry_valid);
      assume (u_unit.fill_entry_joined == u_frozen.fill_entry_joined);
      assume (u_unit.write_index == u_frozen.write_index);
      assume (u_unit.read_index == u_frozen.read_index);
      assume (u_unit.ready_register == u_frozen.ready_register);
    end
  end

  // capture
  // The pin registers clear on the domain's reset and on the synchronizer's second flop, which scan
  // sets apart from the reset pin. Every other register keeps the frozen interface's value.
  logic stepped = 1'b0;
  logic clear_seen;

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
    clear_seen <= rst | ~u_reset.u_sync.q;
  end

  always_comb begin
    assert (u_unit.miss_pointer == u_frozen.miss_pointer);
    assert (u_unit.miss_request_q == u_frozen.miss_request_q);
    assert (u_unit.miss_spare_valid == u_frozen.miss_spare_valid);
    assert (u_unit.miss_spare == u_frozen.miss_spare);
    assert (u_unit.miss_valid_q == u_frozen.miss_valid_q);
    assert (u_unit.fill_entry == u_frozen.fill_entry);
    assert (u_unit.fill_entry_valid == u_frozen.fill_entry_valid);
    assert (u_unit.fill_entry_joined == u_frozen.fill_entry_joined);
    assert (u_unit.write_index == u_frozen.write_index);
    assert (u_unit.read_index == u_frozen.read_index);
    assert (u_unit.ready_register == u_frozen.ready_register);
  end

  always_comb begin
    if (stepped) begin
      assert (u_unit.miss_valid_pin == (clear_seen ? 1'b0 : u_frozen.miss_valid_q));
      assert (u_unit.fill_ready_pin == (clear_seen ? 1'b0 : u_frozen.ready_register));
    end
  end

endmodule
