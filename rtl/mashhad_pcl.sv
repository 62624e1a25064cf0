// Ingress packet classifier of one 200G port.
module mashhad_pcl
  import pcl_pkg::OFFSET_BITS;
  import pcl_pkg::SLOT_ID_BITS;
  import pcl_pkg::SLOTS;
  import pcl_pkg::CLASS_STAGE;
  import pcl_pkg::RESULT_STAGE;
  import pcl_pkg::lookup_header_t;
  import pcl_pkg::write_header_t;
#(
  parameter int PORT_BOUNDARIES = pcl_pkg::PORT_BOUNDARIES  // 15 to 63
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hdr_valid,
  input  logic [191:0] hdr_data,
  output logic         hdr_credit,

  output logic         res_valid,
  output logic [63:0]  res_data,

  input  logic [575:0] rx_in,
  output logic [575:0] rx_out,

  input  logic         scan_enable,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // INTAKE
  logic         issue_valid;
  logic [191:0] issue_header;
  logic         drop;

  header_intake u_intake (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .hdr_valid    (hdr_valid),
    .hdr_data     (hdr_data),
    .hdr_credit   (hdr_credit),
    .issue_valid  (issue_valid),
    .issue_header (issue_header),
    .drop         (drop)
  );

  // PARTITION ISSUE
  // Keys and writes go to the partitions unregistered, so partition cycle 0 is the cycle after issue.
  lookup_header_t   lookup_header;
  write_header_t    write_header;
  logic             key_valid;
  logic [3:0][31:0] key_chunk;
  logic [3:0]       cfg_valid;

  assign lookup_header = lookup_header_t'(issue_header);
  assign write_header = write_header_t'(issue_header);

  assign key_valid = issue_valid & ~lookup_header.write;

  // An IPv4 key walks the IPv4 root of every partition, with zero in the low chunks.
  assign key_chunk[0] = lookup_header.source[63:32];
  assign key_chunk[1] = lookup_header.source[31:0] & ~{32{lookup_header.ipv4}};
  assign key_chunk[2] = lookup_header.destination[63:32];
  assign key_chunk[3] = lookup_header.destination[31:0] & ~{32{lookup_header.ipv4}};

  for (genvar partition = 0; partition < 4; partition++) begin : gen_cfg
    assign cfg_valid[partition] = issue_valid && write_header.write
                                  && write_header.target[5:3] == {1'b0, 2'(partition)};
  end

  // PARTITIONS
  logic [3:0]       class_valid;
  logic [3:0][31:0] class_data;
  logic [3:0][1:0]  class_error;
  logic [575:0]     rx_middle;

  trie_partition u_src_high (
    .clk         (clk),
    .rst_n       (rst_n),
    .key_valid   (key_valid),
    .key_ipv4    (lookup_header.ipv4),
    .key_chunk   (key_chunk[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_target  (write_header.target[2:0]),
    .cfg_addr    (write_header.address[7:0]),
    .cfg_data    (write_header.data),
    .class_valid (class_valid[0]),
    .class_data  (class_data[0]),
    .class_error (class_error[0]),
    .rx_in       (rx_in[287:0]),
    .rx_out      (rx_middle[287:0]),
    .scan_enable (scan_enable),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  trie_partition u_src_low (
    .clk         (clk),
    .rst_n       (rst_n),
    .key_valid   (key_valid),
    .key_ipv4    (lookup_header.ipv4),
    .key_chunk   (key_chunk[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_target  (write_header.target[2:0]),
    .cfg_addr    (write_header.address[7:0]),
    .cfg_data    (write_header.data),
    .class_valid (class_valid[1]),
    .class_data  (class_data[1]),
    .class_error (class_error[1]),
    .rx_in       (rx_in[575:288]),
    .rx_out      (rx_middle[575:288]),
    .scan_enable (scan_enable),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  trie_partition u_dst_high (
    .clk         (clk),
    .rst_n       (rst_n),
    .key_valid   (key_valid),
    .key_ipv4    (lookup_header.ipv4),
    .key_chunk   (key_chunk[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_target  (write_header.target[2:0]),
    .cfg_addr    (write_header.address[7:0]),
    .cfg_data    (write_header.data),
    .class_valid (class_valid[2]),
    .class_data  (class_data[2]),
    .class_error (class_error[2]),
    .rx_in       (rx_middle[287:0]),
    .rx_out      (rx_out[287:0]),
    .scan_enable (scan_enable),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  trie_partition u_dst_low (
    .clk         (clk),
    .rst_n       (rst_n),
    .key_valid   (key_valid),
    .key_ipv4    (lookup_header.ipv4),
    .key_chunk   (key_chunk[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_target  (write_header.target[2:0]),
    .cfg_addr    (write_header.address[7:0]),
    .cfg_data    (write_header.data),
    .class_valid (class_valid[3]),
    .class_data  (class_data[3]),
    .class_error (class_error[3]),
    .rx_in       (rx_middle[575:288]),
    .rx_out      (rx_out[575:288]),
    .scan_enable (scan_enable),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // The spine's own chains are stitched after synthesis.
  assign scan_out[19:16] = 4'b0000;

  // TOKENS
  logic [SLOT_ID_BITS-1:0]                 issue_slot;
  logic [RESULT_STAGE:1]                   stage_valid;
  logic [RESULT_STAGE:1]                   stage_write;
  logic [RESULT_STAGE:1][SLOT_ID_BITS-1:0] stage_slot;

  token_pipeline u_tokens (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue_valid (issue_valid),
    .issue_write (lookup_header.write),
    .issue_slot  (issue_slot),
    .stage_valid (stage_valid),
    .stage_write (stage_write),
    .stage_slot  (stage_slot)
  );

  // PORT CLASSES
  localparam int LEVELS = $clog2(PORT_BOUNDARIES + 1);

  logic                   sum_valid;
  logic [OFFSET_BITS-1:0] sum;

  l4_classifier #(
    .BOUNDARIES (PORT_BOUNDARIES),
    .LEVELS     (LEVELS)
  ) u_l4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .issue_valid  (issue_valid),
    .issue_header (issue_header),
    .sum_valid    (sum_valid),
    .sum          (sum)
  );

  // SLOT BUFFER
  // Tokens at stages 14, 16 and 18 are never valid together, so they share one read port.
  // Its select is decoded a cycle early, from stages 13, 15 and 17, to keep it off the table paths.
  logic [SLOT_ID_BITS-1:0] join_slot_next;
  logic [SLOTS-1:0]        join_select;
  logic [3:0]              join_write;
  logic [10:0]             join_address;
  logic [38:0]             join_data;
  logic [OFFSET_BITS-1:0]  join_sum;
  logic [15:0]             result_tag;

  always_comb begin
    if (stage_valid[CLASS_STAGE-1]) begin
      join_slot_next = stage_slot[CLASS_STAGE-1];
    end else if (stage_valid[CLASS_STAGE+1]) begin
      join_slot_next = stage_slot[CLASS_STAGE+1];
    end else begin
      join_slot_next = stage_slot[CLASS_STAGE+3];
    end
  end

  always_ff @(posedge clk) begin
    join_select <= SLOTS'(1) << join_slot_next;
  end

  slot_buffer u_slots (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .issue_valid  (issue_valid),
    .issue_slot   (issue_slot),
    .issue_header (issue_header),
    .sum_valid    (sum_valid),
    .sum_slot     (stage_slot[LEVELS+1]),
    .sum          (sum),
    .join_select  (join_select),
    .join_write   (join_write),
    .join_address (join_address),
    .join_data    (join_data),
    .join_sum     (join_sum),
    .result_slot  (stage_slot[RESULT_STAGE]),
    .result_tag   (result_tag)
  );

  // JOINS AND RESULT
  join_chain u_join (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .class_data   (class_data),
    .class_error  (class_error),
    .stage_valid  (stage_valid[RESULT_STAGE:CLASS_STAGE]),
    .stage_write  (stage_write[RESULT_STAGE:CLASS_STAGE]),
    .join_write   (join_write),
    .join_address (join_address),
    .join_data    (join_data),
    .join_sum     (join_sum),
    .result_tag   (result_tag),
    .drop         (drop),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  // CHECKS
  logic [3:0] class_expected;

  assign class_expected = {4{stage_valid[CLASS_STAGE] & ~stage_write[CLASS_STAGE]}};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (class_valid == class_expected);
      assert (sum_valid == (stage_valid[LEVELS+1] & ~stage_write[LEVELS+1]));
      assert (PORT_BOUNDARIES >= 15 && PORT_BOUNDARIES <= 63);
    end
  end

endmodule
