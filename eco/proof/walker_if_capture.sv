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

  // capture from any scanned-in state
  // The pin registers clear on the domain's reset and on the synchronizer's second flop, which scan
  // sets apart from the reset pin.
  logic stepped = 1'b0;
  logic clear_seen;
  logic miss_load_seen;
  logic miss_valid_pin_before;

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
    clear_seen <= rst | ~u_reset.u_sync.q;
    miss_load_seen <= u_unit.miss_load;
    miss_valid_pin_before <= u_unit.miss_valid_pin;
  end

  // The miss pin register loads only with the output register, so it keeps a scanned-in value
  // that differs from miss_valid_q until the next load.
  always_comb begin
    if (stepped) begin
      assert (u_unit.miss_valid_pin == (clear_seen ? 1'b0 : miss_load_seen ? u_unit.miss_valid_q : miss_valid_pin_before));
      assert (u_unit.fill_ready_pin == (clear_seen ? 1'b0 : u_unit.ready_register));
    end
  end

endmodule
