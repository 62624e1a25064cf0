// One level of the port boundary search, with the entries that it compares.
module search_stage
  import pcl_pkg::*;
#(
  parameter int BOUNDARIES = PORT_BOUNDARIES,
  parameter int LEVELS     = $clog2(BOUNDARIES + 1),
  parameter int STAGE      = 1               // 1 compares the middle entry
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,

  input  logic                   in_lookup,
  input  logic                   in_write,
  input  logic [15:0]            in_value,      // port, or the boundary of a write
  input  logic [OFFSET_BITS-1:0] in_offset,     // offset so far, or the offset of a write
  input  logic [OFFSET_BITS-1:0] in_candidate,  // offset of the entry compared last
  input  logic                   in_taken,      // the port passed that entry
  input  logic [5:0]             in_index,      // lower end of the range, or the entry of a write

  output logic                   out_lookup,
  output logic                   out_write,
  output logic [15:0]            out_value,
  output logic [OFFSET_BITS-1:0] out_offset,
  output logic [OFFSET_BITS-1:0] out_candidate,
  output logic                   out_taken,
  output logic [5:0]             out_index
);

  localparam int ENTRIES = 2 ** (STAGE - 1);
  localparam int SPAN = 2 ** (LEVELS - STAGE);  // compared entry is lower end + SPAN - 1

  // STAGE REGISTER
  logic                   lookup;
  logic                   write;
  logic [15:0]            value;
  logic [OFFSET_BITS-1:0] offset;
  logic [5:0]             index;
  logic                   stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup <= 1'b0;
      write <= 1'b0;
    end else begin
      lookup <= in_lookup;
      write <= in_write;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_lookup | in_write),
    .scan_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    value <= in_value;
    offset <= in_offset;
    index <= in_index;
  end

  // ENTRIES
  logic [ENTRIES-1:0][15:0]            entry_boundary;
  logic [ENTRIES-1:0][OFFSET_BITS-1:0] entry_offset;

  for (genvar position = 0; position < ENTRIES; position++) begin : gen_entry
    localparam int ENTRY = position * 2 * SPAN + SPAN - 1;

    if (ENTRY < BOUNDARIES) begin : gen_stored
      logic                   entry_clk;
      logic [15:0]            boundary;
      logic [OFFSET_BITS-1:0] interval_offset;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write && index == 6'(ENTRY)),
        .scan_enable (scan_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        boundary <= value;
        interval_offset <= offset;
      end

      assign entry_boundary[position] = boundary;
      assign entry_offset[position] = interval_offset;
    end else begin : gen_padding
      // No port exceeds 0xFFFF, so the offset of a padding entry is never taken.
      assign entry_boundary[position] = 16'hFFFF;
      assign entry_offset[position] = '0;
    end
  end

  // COMPARE
  // The choice between the offset carried so far and that of the entry just passed is made
  // one stage later, so the compare result drives only the taken flag and the index bit.
  logic [15:0]            boundary;
  logic [OFFSET_BITS-1:0] selected_offset;
  logic [OFFSET_BITS-1:0] carried_offset;
  logic                   pass;

  if (STAGE == 1) begin : gen_first
    logic                   below_clk;
    logic [OFFSET_BITS-1:0] below_offset;

    clock_gate u_below_gate (
      .clk         (clk),
      .enable      (write && index == 6'(BELOW_FIRST_ENTRY)),
      .scan_enable (scan_enable),
      .gated_clk   (below_clk)
    );

    always_ff @(posedge below_clk) begin
      below_offset <= offset;
    end

    assign boundary = entry_boundary[0];
    assign selected_offset = entry_offset[0];
    assign carried_offset = write ? offset : below_offset;
  end else begin : gen_later
    logic [OFFSET_BITS-1:0] candidate;
    logic                   taken;
    logic [STAGE-2:0]       select;

    always_ff @(posedge stage_clk) begin
      candidate <= in_candidate;
      taken <= in_taken;
    end

    assign select = index[LEVELS-1:LEVELS-STAGE+1];
    assign boundary = entry_boundary[select];
    assign selected_offset = entry_offset[select];
    assign carried_offset = taken ? candidate : offset;
  end

  assign pass = value > boundary;

  // NEXT STAGE
  assign out_lookup = lookup;
  assign out_write = write;
  assign out_value = value;
  assign out_offset = carried_offset;
  assign out_candidate = selected_offset;
  assign out_taken = lookup & pass;

  always_comb begin
    out_index = index;
    if (!write && pass) begin
      out_index[LEVELS-STAGE] = 1'b1;
    end
  end

endmodule
