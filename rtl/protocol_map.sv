// Protocol class map of eight entries and a default offset.
module protocol_map
  import pcl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,

  input  logic                   issue_lookup,
  input  logic                   issue_write,
  input  logic [7:0]             issue_protocol,
  input  logic [19:0]            issue_data,    // entry word of a write
  input  logic [3:0]             issue_index,   // entry of a write, 8 for the default

  output logic                   result_valid,
  output logic [OFFSET_BITS-1:0] result_offset
);

  // STAGE REGISTER
  logic        lookup;
  logic        write;
  logic [19:0] word;    // protocol in the low byte for a lookup
  logic [3:0]  index;
  logic        stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup <= 1'b0;
      write <= 1'b0;
    end else begin
      lookup <= issue_lookup;
      write <= issue_write;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (issue_lookup | issue_write),
    .scan_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (issue_write) begin
      word <= issue_data;
    end else begin
      word <= {12'd0, issue_protocol};
    end
    index <= issue_index;
  end

  // ENTRIES
  logic [PROTOCOL_ENTRIES-1:0]                  entry_match;
  logic [PROTOCOL_ENTRIES-1:0][OFFSET_BITS-1:0] entry_offset;

  for (genvar entry = 0; entry < PROTOCOL_ENTRIES; entry++) begin : gen_entry
    logic                   entry_clk;
    logic [7:0]             protocol;
    logic [OFFSET_BITS-1:0] offset;
    logic                   enable;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && index == 4'(entry)),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      protocol <= word[7:0];
      offset <= word[18:8];
      enable <= word[19];
    end

    assign entry_match[entry] = enable && protocol == word[7:0];
    assign entry_offset[entry] = offset;
  end

  logic                   default_clk;
  logic [OFFSET_BITS-1:0] default_offset;

  clock_gate u_default_gate (
    .clk         (clk),
    .enable      (write && index == 4'(PROTOCOL_ENTRIES)),
    .scan_enable (scan_enable),
    .gated_clk   (default_clk)
  );

  always_ff @(posedge default_clk) begin
    default_offset <= word[18:8];
  end

  // LOWEST MATCH
  logic [OFFSET_BITS-1:0] offset;

  always_comb begin
    offset = default_offset;
    for (int entry = PROTOCOL_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_match[entry]) begin
        offset = entry_offset[entry];
      end
    end
  end

  // RESULT REGISTER
  logic result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lookup;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (lookup),
    .scan_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_offset <= offset;
  end

endmodule
