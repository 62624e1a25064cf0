// Pipelined binary search of one port field over its sorted boundaries.
module port_search
  import pcl_pkg::*;
#(
  parameter int BOUNDARIES = PORT_BOUNDARIES,
  parameter int LEVELS     = $clog2(BOUNDARIES + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,

  input  logic                   issue_lookup,
  input  logic                   issue_write,
  input  logic [15:0]            issue_value,   // port, or boundary of a write
  input  logic [OFFSET_BITS-1:0] issue_offset,  // offset of a write
  input  logic [5:0]             issue_index,   // entry of a write

  output logic                   result_valid,
  output logic [OFFSET_BITS-1:0] result_offset
);

  // STAGES
  logic [LEVELS+1:1]                  chain_lookup;
  logic [LEVELS+1:1]                  chain_write;
  logic [LEVELS+1:1][15:0]            chain_value;
  logic [LEVELS+1:1][OFFSET_BITS-1:0] chain_offset;
  logic [LEVELS+1:1][OFFSET_BITS-1:0] chain_candidate;
  logic [LEVELS+1:1]                  chain_taken;
  logic [LEVELS+1:1][5:0]             chain_index;

  // A lookup starts at the lower end 0.
  assign chain_lookup[1] = issue_lookup;
  assign chain_write[1] = issue_write;
  assign chain_value[1] = issue_value;
  assign chain_offset[1] = issue_offset;
  assign chain_candidate[1] = '0;
  assign chain_taken[1] = 1'b0;
  assign chain_index[1] = issue_write ? issue_index : 6'd0;

  for (genvar stage = 1; stage <= LEVELS; stage++) begin : gen_stage
    search_stage #(
      .BOUNDARIES (BOUNDARIES),
      .LEVELS     (LEVELS),
      .STAGE      (stage)
    ) u_stage (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_enable   (scan_enable),
      .in_lookup     (chain_lookup[stage]),
      .in_write      (chain_write[stage]),
      .in_value      (chain_value[stage]),
      .in_offset     (chain_offset[stage]),
      .in_candidate  (chain_candidate[stage]),
      .in_taken      (chain_taken[stage]),
      .in_index      (chain_index[stage]),
      .out_lookup    (chain_lookup[stage+1]),
      .out_write     (chain_write[stage+1]),
      .out_value     (chain_value[stage+1]),
      .out_offset    (chain_offset[stage+1]),
      .out_candidate (chain_candidate[stage+1]),
      .out_taken     (chain_taken[stage+1]),
      .out_index     (chain_index[stage+1])
    );
  end

  // RESULT REGISTER
  logic                   result_clk;
  logic [OFFSET_BITS-1:0] offset;
  logic [OFFSET_BITS-1:0] candidate;
  logic                   taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= chain_lookup[LEVELS+1];
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (chain_lookup[LEVELS+1]),
    .scan_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    offset <= chain_offset[LEVELS+1];
    candidate <= chain_candidate[LEVELS+1];
    taken <= chain_taken[LEVELS+1];
  end

  assign result_offset = taken ? candidate : offset;

endmodule
