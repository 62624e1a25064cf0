// Lookup partition: walks one address chunk through its root array and five node levels to a class word.
module trie_partition
  import pcl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         key_valid,
  input  logic         key_ipv4,
  input  logic [31:0]  key_chunk,

  input  logic         cfg_valid,
  input  logic [2:0]   cfg_target,
  input  logic [7:0]   cfg_addr,
  input  logic [127:0] cfg_data,

  output logic         class_valid,
  output logic [31:0]  class_data,
  output logic [1:0]   class_error,

  input  logic [287:0] rx_in,
  output logic [287:0] rx_out,

  input  logic         scan_enable,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // SLOT TRACKING
  // Bit n is loaded at partition edge n, counting the input register's edge as 0.
  logic [12:0]      lookup_stage;
  logic [11:0]      write_stage;
  logic [11:0][2:0] write_target;
  logic [11:0][1:0] write_entry;
  logic [1:0]       buffer_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_stage <= '0;
      write_stage <= '0;
    end else begin
      lookup_stage <= {lookup_stage[11:0], key_valid};
      write_stage <= {write_stage[10:0], cfg_valid};
    end
  end

  always_ff @(posedge clk) begin
    write_target <= {write_target[10:0], cfg_target};
    write_entry <= {write_entry[10:0], buffer_entry};
  end

  // INPUT REGISTER
  logic        key_clock;
  logic        lookup_ipv4;
  logic [31:0] lookup_chunk;

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_valid),
    .scan_enable (scan_enable),
    .gated_clk   (key_clock)
  );

  always_ff @(posedge key_clock) begin
    lookup_ipv4 <= key_ipv4;
    lookup_chunk <= key_chunk;
  end

  logic [3:0][7:0]   entry_address;
  logic [3:0][127:0] entry_data;

  trie_write_buffer u_write_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .write         (cfg_valid),
    .write_address (cfg_addr),
    .write_data    (cfg_data),
    .write_entry   (buffer_entry),
    .entry_address (entry_address),
    .entry_data    (entry_data)
  );

  // WRITE LANDING
  // A write reaches the memory pins in the cycle before the edge at which its lookup would have read the word.
  logic       root_write;
  logic       level_1_write;
  logic       level_2_write;
  logic       level_3_write;
  logic       level_4_write;
  logic       level_5_write;
  logic       bank_a_write;
  logic       bank_b_write;
  logic       class_write;
  logic [1:0] bank_a_entry;
  logic [1:0] bank_b_entry;

  // One bank word can be written under any level name of its bank, and a deeper level lands later. A node write
  // that would land after a younger write to the same word has landed is dropped, so the younger word stays. Items
  // are a multiple of three cycles apart, so the younger write is one or two slots behind.
  logic level_3_superseded;
  logic level_4_superseded;
  logic level_5_superseded;

  always_ff @(posedge clk) begin
    level_3_superseded <= write_target[4] == 3'd3
                          && write_stage[1] && write_target[1] == 3'd1
                          && entry_address[write_entry[1]] == entry_address[write_entry[4]];
    level_4_superseded <= write_target[6] == 3'd4
                          && write_stage[3] && write_target[3] == 3'd2
                          && entry_address[write_entry[3]] == entry_address[write_entry[6]];
    level_5_superseded <= write_target[8] == 3'd5
                          && (write_stage[5] && (write_target[5] == 3'd1 || write_target[5] == 3'd3)
                              && entry_address[write_entry[5]] == entry_address[write_entry[8]]
                              || write_stage[2] && write_target[2] == 3'd1
                              && entry_address[write_entry[2]] == entry_address[write_entry[8]]);
  end

  assign root_write = write_stage[0] && write_target[0] == TARGET_ROOT;
  assign level_1_write = write_stage[1] && write_target[1] == 3'd1;
  assign level_2_write = write_stage[3] && write_target[3] == 3'd2;
  assign level_3_write = write_stage[5] && write_target[5] == 3'd3 && !level_3_superseded;
  assign level_4_write = write_stage[7] && write_target[7] == 3'd4 && !level_4_superseded;
  assign level_5_write = write_stage[9] && write_target[9] == 3'd5 && !level_5_superseded;
  assign class_write = write_stage[11] && write_target[11] == TARGET_CLASS;

  assign bank_a_write = level_1_write || level_3_write || level_5_write;
  assign bank_b_write = level_2_write || level_4_write;

  // Items are a multiple of three cycles apart, so stages 1, 5 and 9 (or 3 and 7) never hold two at once, and the
  // entry select can skip the target decode.
  assign bank_a_entry = ({2{write_stage[1]}} & write_entry[1])
                      | ({2{write_stage[5]}} & write_entry[5])
                      | ({2{write_stage[9]}} & write_entry[9]);
  assign bank_b_entry = ({2{write_stage[3]}} & write_entry[3])
                      | ({2{write_stage[7]}} & write_entry[7]);

  // ROOT ARRAY
  logic        root_enable;
  logic [6:0]  root_address;
  logic [63:0] root_data;

  assign root_enable = lookup_stage[0] || root_write;
  assign root_address = ({7{lookup_stage[0]}} & lookup_chunk[31:25])
                      | ({7{root_write}} & entry_address[write_entry[0]][6:0]);

  sram_root u_root_ram (
    .clk        (clk),
    .enable     (root_enable),
    .write      (root_write),
    .address    (root_address),
    .write_data (entry_data[write_entry[0]][63:0]),
    .read_data  (root_data)
  );

  // ROOT STEP
  logic        root_walk;
  logic [7:0]  root_child;
  logic [7:0]  root_best;
  logic        root_best_valid;
  logic [1:0]  root_flags;
  logic [24:0] root_rest;

  trie_root_step u_root_step (
    .clk         (clk),
    .scan_enable (scan_enable),
    .load        (lookup_stage[0]),
    .ipv4        (lookup_ipv4),
    .rest        (lookup_chunk[24:0]),
    .active      (lookup_stage[1]),
    .root_data   (root_data),
    .walk        (root_walk),
    .child       (root_child),
    .best        (root_best),
    .best_valid  (root_best_valid),
    .flags       (root_flags),
    .rest_out    (root_rest)
  );

  // BANK A: LEVELS 1, 3 AND 5
  logic         node_a_hit;
  logic [7:0]   node_a_child;
  logic [7:0]   node_a_best;
  logic         node_a_best_valid;
  logic [1:0]   node_a_flags;
  logic [19:0]  node_a_rest;

  logic         node_b_hit;
  logic [7:0]   node_b_child;
  logic [7:0]   node_b_best;
  logic         node_b_best_valid;
  logic [1:0]   node_b_flags;
  logic [14:0]  node_b_rest;

  logic         bank_a_read;
  logic         bank_a_enable;
  logic [7:0]   bank_a_address;
  logic [127:0] bank_a_data;

  assign bank_a_read = root_walk || node_b_hit;
  assign bank_a_enable = bank_a_read || bank_a_write;
  assign bank_a_address = ({8{root_walk}} & root_child)
                        | ({8{node_b_hit}} & node_b_child)
                        | ({8{bank_a_write}} & entry_address[bank_a_entry]);

  sram_node u_bank_a (
    .clk        (clk),
    .enable     (bank_a_enable),
    .write      (bank_a_write),
    .address    (bank_a_address),
    .write_data (entry_data[bank_a_entry]),
    .read_data  (bank_a_data)
  );

  // Level 1 comes from the root step, levels 3 and 5 from bank B's unit. No lookup is in stage 5 or 9 while one is
  // in stage 1.
  logic         from_root;
  logic [24:0]  node_a_rest_in;
  logic [7:0]   node_a_best_in;
  logic         node_a_best_valid_in;
  logic [1:0]   node_a_flags_in;

  assign from_root = lookup_stage[1];
  assign node_a_rest_in = from_root ? root_rest : {node_b_rest, 10'd0};
  assign node_a_best_in = from_root ? root_best : node_b_best;
  assign node_a_best_valid_in = from_root ? root_best_valid : node_b_best_valid;
  assign node_a_flags_in = from_root ? root_flags : node_b_flags;

  trie_node_unit #(
    .REST_BITS (25)
  ) u_node_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .load           (lookup_stage[1] || lookup_stage[5] || lookup_stage[9]),
    .read           (bank_a_read),
    .rest           (node_a_rest_in),
    .best           (node_a_best_in),
    .best_valid     (node_a_best_valid_in),
    .flags          (node_a_flags_in),
    .advance        (lookup_stage[2] || lookup_stage[6] || lookup_stage[10]),
    .node_data      (bank_a_data),
    .hit            (node_a_hit),
    .child          (node_a_child),
    .best_out       (node_a_best),
    .best_valid_out (node_a_best_valid),
    .flags_out      (node_a_flags),
    .rest_out       (node_a_rest)
  );

  // BANK B: LEVELS 2 AND 4
  logic         node_a_descend;
  logic         bank_b_enable;
  logic [7:0]   bank_b_address;
  logic [127:0] bank_b_data;

  assign node_a_descend = node_a_hit && (lookup_stage[3] || lookup_stage[7]);
  assign bank_b_enable = node_a_descend || bank_b_write;
  assign bank_b_address = ({8{node_a_descend}} & node_a_child)
                        | ({8{bank_b_write}} & entry_address[bank_b_entry]);

  sram_node u_bank_b (
    .clk        (clk),
    .enable     (bank_b_enable),
    .write      (bank_b_write),
    .address    (bank_b_address),
    .write_data (entry_data[bank_b_entry]),
    .read_data  (bank_b_data)
  );

  trie_node_unit #(
    .REST_BITS (20)
  ) u_node_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .load           (lookup_stage[3] || lookup_stage[7]),
    .read           (node_a_descend),
    .rest           (node_a_rest),
    .best           (node_a_best),
    .best_valid     (node_a_best_valid),
    .flags          (node_a_flags),
    .advance        (lookup_stage[4] || lookup_stage[8]),
    .node_data      (bank_b_data),
    .hit            (node_b_hit),
    .child          (node_b_child),
    .best_out       (node_b_best),
    .best_valid_out (node_b_best_valid),
    .flags_out      (node_b_flags),
    .rest_out       (node_b_rest)
  );

  // CLASS ARRAY
  // A level-5 external match is a full chunk match and overrides the best internal match.
  logic        class_lookup;
  logic [7:0]  class_pointer;
  logic        class_enable;
  logic [7:0]  class_address;
  logic [31:0] class_read_data;

  assign class_lookup = lookup_stage[11];
  assign class_pointer = node_a_hit ? node_a_child : ({8{node_a_best_valid}} & node_a_best);
  assign class_enable = class_lookup || class_write;
  assign class_address = ({8{class_lookup}} & class_pointer)
                       | ({8{class_write}} & entry_address[write_entry[11]]);

  sram_class u_class_ram (
    .clk        (clk),
    .enable     (class_enable),
    .write      (class_write),
    .address    (class_address),
    .write_data (entry_data[write_entry[11]][31:0]),
    .read_data  (class_read_data)
  );

  // OUTPUT REGISTER
  logic [1:0] class_flags;
  logic       output_clock;

  always_ff @(posedge clk) begin
    class_flags <= node_a_flags;
    class_error <= lookup_stage[12] ? class_flags : 2'b00;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= lookup_stage[12];
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (lookup_stage[12]),
    .scan_enable (scan_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    class_data <= class_read_data;
  end

  // PASS-THROUGH
  always_ff @(posedge clk) begin
    rx_out <= rx_in;
  end

  // SCAN
  // The chains are stitched after placement, so the RTL only ties the outputs.
  assign scan_out = 4'd0;

  // SLOT CHECKS
  logic       slot_seen;
  logic [1:0] slot_phase;   // cycles since the last key or write, modulo 3

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_seen <= 1'b0;
      slot_phase <= 2'd0;
    end else if (key_valid || cfg_valid) begin
      slot_seen <= 1'b1;
      slot_phase <= 2'd1;
    end else if (slot_phase == 2'd2) begin
      slot_phase <= 2'd0;
    end else begin
      slot_phase <= slot_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(key_valid && cfg_valid));
      assert (!(slot_seen && (key_valid || cfg_valid) && slot_phase != 2'd0));
    end
  end

endmodule
