// Port range searches and protocol map, summed into one join offset.
module l4_classifier
  import pcl_pkg::*;
#(
  parameter int BOUNDARIES = PORT_BOUNDARIES,
  parameter int LEVELS     = $clog2(BOUNDARIES + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,

  input  logic                   issue_valid,
  input  logic [191:0]           issue_header,

  output logic                   sum_valid,     // LEVELS + 1 cycles after issue
  output logic [OFFSET_BITS-1:0] sum
);

  // ISSUE FIELDS
  lookup_header_t lookup_header;
  write_header_t  write_header;
  logic           issue_lookup;
  logic           issue_write;
  logic           source_write;
  logic           destination_write;
  logic           protocol_write;
  logic [15:0]    source_value;
  logic [15:0]    destination_value;

  assign lookup_header = lookup_header_t'(issue_header);
  assign write_header = write_header_t'(issue_header);

  assign issue_lookup = issue_valid & ~lookup_header.write;
  assign issue_write = issue_valid & write_header.write;
  assign source_write = issue_write && write_header.target == TARGET_SOURCE_BOUNDARY;
  assign destination_write = issue_write && write_header.target == TARGET_DESTINATION_BOUNDARY;
  assign protocol_write = issue_write && write_header.target == TARGET_PROTOCOL;

  assign source_value = lookup_header.write ? write_header.data[15:0] : lookup_header.source_port;
  assign destination_value = lookup_header.write ? write_header.data[15:0] : lookup_header.destination_port;

  // SEARCHES
  logic                   source_valid;
  logic                   destination_valid;
  logic                   protocol_valid;
  logic [OFFSET_BITS-1:0] source_offset;
  logic [OFFSET_BITS-1:0] destination_offset;
  logic [OFFSET_BITS-1:0] protocol_offset;

  port_search #(
    .BOUNDARIES (BOUNDARIES),
    .LEVELS     (LEVELS)
  ) u_source_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .issue_lookup  (issue_lookup),
    .issue_write   (source_write),
    .issue_value   (source_value),
    .issue_offset  (write_header.data[26:16]),
    .issue_index   (write_header.address[5:0]),
    .result_valid  (source_valid),
    .result_offset (source_offset)
  );

  port_search #(
    .BOUNDARIES (BOUNDARIES),
    .LEVELS     (LEVELS)
  ) u_destination_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .issue_lookup  (issue_lookup),
    .issue_write   (destination_write),
    .issue_value   (destination_value),
    .issue_offset  (write_header.data[26:16]),
    .issue_index   (write_header.address[5:0]),
    .result_valid  (destination_valid),
    .result_offset (destination_offset)
  );

  protocol_map u_protocol (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .issue_lookup   (issue_lookup),
    .issue_write    (protocol_write),
    .issue_protocol (lookup_header.protocol),
    .issue_data     (write_header.data[19:0]),
    .issue_index    (write_header.address[3:0]),
    .result_valid   (protocol_valid),
    .result_offset  (protocol_offset)
  );

  // PROTOCOL DELAY
  // The protocol offset is ready after one cycle and waits for the searches.
  logic [LEVELS-1:1][OFFSET_BITS-1:0] protocol_delay;
  logic [LEVELS-1:1]                  protocol_delay_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_delay_valid <= '0;
    end else begin
      protocol_delay_valid <= {protocol_delay_valid[LEVELS-2:1], protocol_valid};
    end
  end

  always_ff @(posedge clk) begin
    protocol_delay <= {protocol_delay[LEVELS-2:1], protocol_offset};
  end

  // PORT SUM
  assign sum_valid = source_valid;
  assign sum = source_offset + destination_offset + protocol_delay[LEVELS-1];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (source_valid == destination_valid);
      assert (source_valid == protocol_delay_valid[LEVELS-1]);
    end
  end

endmodule
