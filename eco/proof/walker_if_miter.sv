module walker_if_miter (
  input logic             clk,
  input logic             rst_early,
  input logic             init_done,
  input logic             miss_ready,
  input logic             fill_valid,
  input logic [63:0]      fill_data,
  input logic [3:0]       mshr_valid,
  input logic [3:0][29:0] mshr_page,
  input logic [3:0][9:0]  mshr_key,
  input logic [3:0]       sf_ready,
  input logic             join_open,
  input logic [29:0]      blk_page
);

  // reset relation of the patched design
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_early;
  end

  // frozen unit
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

  // patched unit
  logic        patched_miss_valid;
  logic [63:0] patched_miss_data;
  logic        patched_fill_ready;
  logic [3:0]  patched_mshr_take;
  logic [3:0]  patched_sf_valid;
  logic [29:0] patched_sf_page;
  logic [9:0]  patched_sf_key;
  logic [23:0] patched_sf_sharers;
  logic        patched_sf_joined;
  logic        patched_join_valid;
  logic [23:0] patched_join_sharers;

  rmt_walker_if u_patched (
    .clk          (clk),
    .rst          (rst),
    .rst_early    (rst_early),
    .init_done    (init_done),
    .miss_valid   (patched_miss_valid),
    .miss_ready   (miss_ready),
    .miss_data    (patched_miss_data),
    .fill_valid   (fill_valid),
    .fill_ready   (patched_fill_ready),
    .fill_data    (fill_data),
    .mshr_valid   (mshr_valid),
    .mshr_page    (mshr_page),
    .mshr_key     (mshr_key),
    .mshr_take    (patched_mshr_take),
    .sf_valid     (patched_sf_valid),
    .sf_ready     (sf_ready),
    .sf_page      (patched_sf_page),
    .sf_key       (patched_sf_key),
    .sf_sharers   (patched_sf_sharers),
    .sf_joined    (patched_sf_joined),
    .join_open    (join_open),
    .blk_page     (blk_page),
    .join_valid   (patched_join_valid),
    .join_sharers (patched_join_sharers)
  );

  // start from any state in which the shared registers agree and each pin register shows its output
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_patched.miss_pointer == u_frozen.miss_pointer);
      assume (u_patched.miss_request_q == u_frozen.miss_request_q);
      assume (u_patched.miss_spare_valid == u_frozen.miss_spare_valid);
      assume (u_patched.miss_spare == u_frozen.miss_spare);
      assume (u_patched.miss_valid_q == u_frozen.miss_valid_q);
      assume (u_patched.fill_entry == u_frozen.fill_entry);
      assume (u_patched.fill_entry_valid == u_frozen.fill_entry_valid);
      assume (u_patched.fill_entry_joined == u_frozen.fill_entry_joined);
      assume (u_patched.write_index == u_frozen.write_index);
      assume (u_patched.read_index == u_frozen.read_index);
      assume (u_patched.ready_register == u_frozen.ready_register);
      assume (u_patched.miss_valid_pin == (u_frozen.miss_valid_q & ~rst));
      assume (u_patched.fill_ready_pin == (u_frozen.ready_register & ~rst));
    end
  end

  // ports
  always_comb begin
    assert (patched_miss_valid == frozen_miss_valid);
    assert (patched_miss_data == frozen_miss_data);
    assert (patched_fill_ready == frozen_fill_ready);
    assert (patched_mshr_take == frozen_mshr_take);
    assert (patched_sf_valid == frozen_sf_valid);
    assert (patched_sf_page == frozen_sf_page);
    assert (patched_sf_key == frozen_sf_key);
    assert (patched_sf_sharers == frozen_sf_sharers);
    assert (patched_sf_joined == frozen_sf_joined);
    assert (patched_join_valid == frozen_join_valid);
    assert (patched_join_sharers == frozen_join_sharers);
  end

endmodule
