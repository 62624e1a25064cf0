// Node evaluation for one bank: counts on the raw word, then correction, longest match and the next address.
module trie_node_unit
  import pcl_pkg::*;
#(
  parameter int REST_BITS = 25   // chunk bits still to walk, this level's value on top
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_enable,

  // lookup, at the edge that reads its node
  input  logic                 load,         // a lookup enters, walking or not
  input  logic                 read,         // its node is read
  input  logic [REST_BITS-1:0] rest,
  input  logic [7:0]           best,
  input  logic                 best_valid,
  input  logic [1:0]           flags,

  // node word, in the first cycle
  input  logic                 advance,      // the lookup moves on to the second cycle
  input  logic [127:0]         node_data,

  // result, in the second cycle
  output logic                 hit,          // external bit set: a child, or at level 5 a full match
  output logic [7:0]           child,
  output logic [7:0]           best_out,
  output logic                 best_valid_out,
  output logic [1:0]           flags_out,    // uncorrectable, corrected
  output logic [REST_BITS-6:0] rest_out
);

  // COUNT MASKS
  // Decoded ahead of the read stage, so that the first cycle starts its counts from flops.
  logic [4:0]  next_value;
  logic [30:0] internal_mask;   // partial prefix length: bits under the candidate
  logic [30:0] external_mask;

  assign next_value = rest[REST_BITS-1 -: 5];

  always_comb begin
    internal_mask = '0;
    for (int length = 1; length < 5; length++) begin
      for (int offset = 0; offset < (1 << length) - 1; offset++) begin
        internal_mask[(1 << length) - 1 + offset] = 5'(offset) < (next_value >> (5 - length));
      end
    end
    for (int position = 0; position < 31; position++) begin
      external_mask[position] = 5'(position) < next_value;
    end
  end

  // READ STAGE
  logic                 read_pending;
  logic                 read_clock;
  logic [4:0]           value;
  logic [30:0]          read_internal_mask;
  logic [30:0]          read_external_mask;
  logic [REST_BITS-6:0] read_rest;
  logic [7:0]           read_best;
  logic                 read_best_valid;
  logic [1:0]           read_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (load),
    .scan_enable (scan_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    value <= next_value;
    read_internal_mask <= internal_mask;
    read_external_mask <= external_mask;
    read_rest <= rest[REST_BITS-6:0];
    read_best <= best;
    read_best_valid <= best_valid;
    read_flags <= flags;
  end

  // FIRST CYCLE
  logic [30:0] internal;
  logic [31:0] external;
  logic [4:0]  prefix [5];           // candidate internal positions, one per prefix length
  logic [3:0]  prefix_count [1:3];   // set internal bits below each shorter candidate
  logic [3:0]  long_count_low;       // below the length-4 candidate: lengths 0 to 3
  logic [3:0]  long_count_high;      // and within length 4
  logic [4:0]  external_count_low;   // set external bits below value, in two halves
  logic [3:0]  external_count_high;
  logic [4:0]  prefix_bit;
  logic [6:0]  prefix_position [1:4];
  logic [6:0]  external_position;

  assign internal = node_data[NODE_EXTERNAL-1:0];
  assign external = node_data[NODE_CHILD_BASE-1:NODE_EXTERNAL];

  assign prefix[0] = 5'd0;
  assign prefix[1] = 5'd1 + 5'(value[4]);
  assign prefix[2] = 5'd3 + 5'(value[4:3]);
  assign prefix[3] = 5'd7 + 5'(value[4:2]);
  assign prefix[4] = 5'd15 + 5'(value[4:1]);

  // The two long counts are left as halves, and the second cycle adds them with the base.
  always_comb begin
    for (int length = 1; length < 4; length++) begin
      prefix_count[length] = 4'd0;
      for (int position = 0; position < (2 << length) - 2; position++) begin
        if (position < (1 << length) - 1) begin
          prefix_count[length] = prefix_count[length] + 4'(internal[position]);
        end else begin
          prefix_count[length] = prefix_count[length] + 4'(internal[position] && read_internal_mask[position]);
        end
      end
    end
  end

  always_comb begin
    long_count_low = 4'd0;
    long_count_high = 4'd0;
    for (int position = 0; position < 15; position++) begin
      long_count_low = long_count_low + 4'(internal[position]);
      long_count_high = long_count_high + 4'(internal[15 + position] && read_internal_mask[15 + position]);
    end
  end

  always_comb begin
    external_count_low = 5'd0;
    external_count_high = 4'd0;
    for (int position = 0; position < 16; position++) begin
      external_count_low = external_count_low + 5'(external[position] && read_external_mask[position]);
    end
    for (int position = 16; position < 31; position++) begin
      external_count_high = external_count_high + 4'(external[position] && read_external_mask[position]);
    end
  end

  always_comb begin
    for (int length = 0; length < 5; length++) begin
      prefix_bit[length] = internal[prefix[length]];
    end
    for (int length = 1; length < 5; length++) begin
      prefix_position[length] = 7'(code_position(32'(prefix[length])));
    end
  end

  assign external_position = 7'(code_position(NODE_EXTERNAL + 32'(value)));

  // FIRST-CYCLE REGISTERS
  logic        evaluate_read;
  logic        context_clock;
  logic        node_clock;

  logic [REST_BITS-6:0] evaluate_rest;
  logic [7:0]  evaluate_best;
  logic        evaluate_best_valid;
  logic [1:0]  evaluate_flags;

  logic [6:0]  syndrome;
  logic        parity;
  logic [62:0] bitmaps;
  logic [7:0]  child_base_raw;
  logic [7:0]  result_base_raw;
  logic [4:0]  prefix_bit_raw;
  logic        external_bit_raw;
  logic [3:0]  prefix_count_raw [1:3];
  logic [3:0]  long_count_low_raw;
  logic [3:0]  long_count_high_raw;
  logic [4:0]  external_count_low_raw;
  logic [3:0]  external_count_high_raw;
  logic [6:0]  prefix_threshold [1:4];
  logic [6:0]  external_threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evaluate_read <= 1'b0;
    end else begin
      evaluate_read <= read_pending;
    end
  end

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (advance),
    .scan_enable (scan_enable),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock) begin
    evaluate_rest <= read_rest;
    evaluate_best <= read_best;
    evaluate_best_valid <= read_best_valid;
    evaluate_flags <= read_flags;
  end

  // Loaded only in the cycle after a read, since the memory gives unknown data in any other.
  clock_gate u_node_gate (
    .clk         (clk),
    .enable      (read_pending),
    .scan_enable (scan_enable),
    .gated_clk   (node_clock)
  );

  always_ff @(posedge node_clock) begin
    syndrome <= node_syndrome(node_data);
    parity <= ^node_data;
    bitmaps <= node_data[NODE_CHILD_BASE-1:0];
    child_base_raw <= node_data[NODE_CHILD_BASE +: 8];
    result_base_raw <= node_data[NODE_RESULT_BASE +: 8];
    prefix_bit_raw <= prefix_bit;
    external_bit_raw <= external[value];
    prefix_count_raw <= prefix_count;
    long_count_low_raw <= long_count_low;
    long_count_high_raw <= long_count_high;
    external_count_low_raw <= external_count_low;
    external_count_high_raw <= external_count_high;
    prefix_threshold <= prefix_position;
    external_threshold <= external_position;
  end

  // SECOND CYCLE: ERROR POSITION
  logic       single;
  logic       double;
  logic       data_error;
  logic       flipped_bit;
  logic [127:0] by_position;

  assign single = parity;
  assign double = !parity && syndrome != 7'd0;
  assign data_error = single && (syndrome & (syndrome - 7'd1)) != 7'd0;

  // raw value of the flipped bit, for the direction of the count change
  always_comb begin
    by_position = '0;
    for (int index = 0; index < NODE_CHILD_BASE; index++) begin
      by_position[code_position(index)] = bitmaps[index];
    end
  end

  assign flipped_bit = by_position[syndrome];

  // CORRECTED BASES AND SELECTED BITS
  logic [7:0] child_base;
  logic [7:0] result_base;
  logic [4:0] prefix_hit;
  logic       external_hit;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      child_base[index] = child_base_raw[index]
                          ^ (single && syndrome == 7'(code_position(NODE_CHILD_BASE + index)));
      result_base[index] = result_base_raw[index]
                           ^ (single && syndrome == 7'(code_position(NODE_RESULT_BASE + index)));
    end
  end

  always_comb begin
    prefix_hit[0] = prefix_bit_raw[0] ^ (single && syndrome == 7'(code_position(0)));
    for (int length = 1; length < 5; length++) begin
      prefix_hit[length] = prefix_bit_raw[length] ^ (single && syndrome == prefix_threshold[length]);
    end
  end

  assign external_hit = external_bit_raw ^ (single && syndrome == external_threshold);

  // COUNT CORRECTION
  // A flipped bit under a mask moves that count by one: down if it reads as set, up if it reads as clear.
  logic [7:0] step;
  logic [7:0] prefix_adjust [5];
  logic [7:0] external_adjust;

  assign step = flipped_bit ? 8'hff : 8'h01;

  always_comb begin
    prefix_adjust[0] = 8'd0;
    for (int length = 1; length < 5; length++) begin
      if (data_error && syndrome < prefix_threshold[length]) begin
        prefix_adjust[length] = step;
      end else begin
        prefix_adjust[length] = 8'd0;
      end
    end
  end

  always_comb begin
    if (data_error && syndrome >= 7'(code_position(NODE_EXTERNAL)) && syndrome < external_threshold) begin
      external_adjust = step;
    end else begin
      external_adjust = 8'd0;
    end
  end

  // LONGEST MATCH
  logic       match;
  logic [3:0] match_low;
  logic [3:0] match_high;
  logic [7:0] match_adjust;

  always_comb begin
    match = 1'b0;
    match_low = 4'd0;
    match_high = 4'd0;
    match_adjust = 8'd0;
    for (int length = 0; length < 5; length++) begin
      if (prefix_hit[length]) begin
        match = 1'b1;
        match_adjust = prefix_adjust[length];
        if (length == 4) begin
          match_low = long_count_low_raw;
          match_high = long_count_high_raw;
        end else if (length > 0) begin
          match_low = prefix_count_raw[length];
          match_high = 4'd0;
        end else begin
          match_low = 4'd0;
          match_high = 4'd0;
        end
      end
    end
  end

  // RESULT
  // An uncorrectable node ends the walk and adds no match, so the best match so far stands.
  logic node_good;
  logic matched;

  assign node_good = evaluate_read && !double;
  assign matched = node_good && match;

  assign hit = node_good && external_hit;
  assign child = child_base + 8'(external_count_low_raw) + 8'(external_count_high_raw) + external_adjust;
  assign best_out = matched ? result_base + 8'(match_low) + 8'(match_high) + match_adjust : evaluate_best;
  assign best_valid_out = matched || evaluate_best_valid;
  assign flags_out = evaluate_flags | {evaluate_read && double, evaluate_read && single};
  assign rest_out = evaluate_rest;

endmodule
