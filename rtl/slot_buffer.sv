// Tag, join table write and port sum of each header in flight, indexed by slot.
module slot_buffer
  import pcl_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_enable,

  input  logic                    issue_valid,
  input  logic [SLOT_ID_BITS-1:0] issue_slot,
  input  logic [191:0]            issue_header,

  input  logic                    sum_valid,
  input  logic [SLOT_ID_BITS-1:0] sum_slot,
  input  logic [OFFSET_BITS-1:0]  sum,

  input  logic [SLOTS-1:0]        join_select,    // one-hot slot
  output logic [3:0]              join_write,     // one bit per table, T0 in bit 0
  output logic [10:0]             join_address,
  output logic [38:0]             join_data,
  output logic [OFFSET_BITS-1:0]  join_sum,

  input  logic [SLOT_ID_BITS-1:0] result_slot,
  output logic [15:0]             result_tag
);

  // ISSUE FIELDS
  write_header_t write_header;
  logic [3:0]    issue_join_write;
  logic          issue_join;

  assign write_header = write_header_t'(issue_header);
  assign issue_join = write_header.write && write_header.target[5:2] == TARGET_JOIN_TABLE;

  always_comb begin
    issue_join_write = 4'b0000;
    issue_join_write[write_header.target[1:0]] = issue_join;
  end

  // ENTRIES
  logic [15:0]            entry_tag [SLOTS];
  logic [3:0]             entry_join_write [SLOTS];
  logic [10:0]            entry_address [SLOTS];
  logic [38:0]            entry_data [SLOTS];
  logic [OFFSET_BITS-1:0] entry_sum [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic                   issue_hit;
    logic                   header_clk;
    logic                   payload_clk;
    logic                   sum_clk;
    logic [15:0]            tag;
    logic [3:0]             table_write;
    logic [10:0]            address;
    logic [38:0]            data;
    logic [OFFSET_BITS-1:0] port_sum;

    assign issue_hit = issue_valid && issue_slot == slot[SLOT_ID_BITS-1:0];

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (issue_hit),
      .scan_enable (scan_enable),
      .gated_clk   (header_clk)
    );

    clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (issue_hit & issue_join),
      .scan_enable (scan_enable),
      .gated_clk   (payload_clk)
    );

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_valid && sum_slot == slot[SLOT_ID_BITS-1:0]),
      .scan_enable (scan_enable),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge header_clk) begin
      tag <= write_header.tag;
      table_write <= issue_join_write;
    end

    always_ff @(posedge payload_clk) begin
      address <= write_header.address[10:0];
      data <= write_header.data[38:0];
    end

    always_ff @(posedge sum_clk) begin
      port_sum <= sum;
    end

    assign entry_tag[slot] = tag;
    assign entry_join_write[slot] = table_write;
    assign entry_address[slot] = address;
    assign entry_data[slot] = data;
    assign entry_sum[slot] = port_sum;
  end

  // READ PORTS
  // The join port has a one-hot select, decoded a cycle ahead, as it feeds the table pins.
  always_comb begin
    join_write = '0;
    join_address = '0;
    join_data = '0;
    join_sum = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      join_write = join_write | ({4{join_select[slot]}} & entry_join_write[slot]);
      join_address = join_address | ({11{join_select[slot]}} & entry_address[slot]);
      join_data = join_data | ({39{join_select[slot]}} & entry_data[slot]);
      join_sum = join_sum | ({OFFSET_BITS{join_select[slot]}} & entry_sum[slot]);
    end
  end

  assign result_tag = entry_tag[result_slot];

endmodule
