// Cross-product joins of the chunk classes and port sum into the result word.
module join_chain
  import pcl_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_enable,

  input  logic [3:0][31:0]                class_data,    // raw, by partition index
  input  logic [3:0][1:0]                 class_error,

  input  logic [RESULT_STAGE:CLASS_STAGE] stage_valid,
  input  logic [RESULT_STAGE:CLASS_STAGE] stage_write,

  input  logic [3:0]                      join_write,    // of the token at stage 14, 16 or 18
  input  logic [10:0]                     join_address,
  input  logic [38:0]                     join_data,
  input  logic [OFFSET_BITS-1:0]          join_sum,      // of the token at stage 18
  input  logic [15:0]                     result_tag,    // of the token at stage 19
  input  logic                            drop,

  output logic                            res_valid,
  output logic [63:0]                     res_data
);

  logic [RESULT_STAGE:CLASS_STAGE] lookup;
  logic [RESULT_STAGE:CLASS_STAGE] write;

  assign lookup = stage_valid & ~stage_write;
  assign write = stage_valid & stage_write;

  // TABLES
  logic [3:0]                  table_enable;
  logic [3:0]                  table_write;
  logic [3:0][10:0]            table_address;
  logic [3:0][38:0]            table_read;
  logic [3:0][OFFSET_BITS-1:0] lookup_address;

  sram_join u_table_t0 (
    .clk        (clk),
    .enable     (table_enable[0]),
    .write      (table_write[0]),
    .address    (table_address[0]),
    .write_data (join_data),
    .read_data  (table_read[0])
  );

  sram_join u_table_t1 (
    .clk        (clk),
    .enable     (table_enable[1]),
    .write      (table_write[1]),
    .address    (table_address[1]),
    .write_data (join_data),
    .read_data  (table_read[1])
  );

  sram_join u_table_t2 (
    .clk        (clk),
    .enable     (table_enable[2]),
    .write      (table_write[2]),
    .address    (table_address[2]),
    .write_data (join_data),
    .read_data  (table_read[2])
  );

  sram_join u_table_t3 (
    .clk        (clk),
    .enable     (table_enable[3]),
    .write      (table_write[3]),
    .address    (table_address[3]),
    .write_data (join_data),
    .read_data  (table_read[3])
  );

  // A write lands in place of the read that its slot would have made, so T0 and T1 take
  // writes at stage 14, T2 at 16 and T3 at 18. The address is zero when the table is idle.
  logic [3:0] table_lookup;
  logic [3:0] table_stage_write;

  assign table_lookup[0] = lookup[CLASS_STAGE];
  assign table_lookup[1] = lookup[CLASS_STAGE];
  assign table_lookup[2] = lookup[CLASS_STAGE+2];
  assign table_lookup[3] = lookup[CLASS_STAGE+4];

  assign table_stage_write[0] = write[CLASS_STAGE];
  assign table_stage_write[1] = write[CLASS_STAGE];
  assign table_stage_write[2] = write[CLASS_STAGE+2];
  assign table_stage_write[3] = write[CLASS_STAGE+4];

  for (genvar table_index = 0; table_index < 4; table_index++) begin : gen_table
    assign table_write[table_index] = table_stage_write[table_index] & join_write[table_index];
    assign table_enable[table_index] = table_lookup[table_index] | table_write[table_index];

    always_comb begin
      if (table_lookup[table_index]) begin
        table_address[table_index] = lookup_address[table_index];
      end else if (table_write[table_index]) begin
        table_address[table_index] = join_address;
      end else begin
        table_address[table_index] = '0;
      end
    end
  end

  // STAGE 14: CLASS WORDS TO T0 AND T1
  logic [3:0][25:0] class_word;
  logic [3:0][1:0]  class_status;   // uncorrectable, corrected

  for (genvar partition = 0; partition < 4; partition++) begin : gen_class
    assign class_word[partition] = short_correct(class_data[partition]);
    assign class_status[partition] = short_status(class_data[partition]) | class_error[partition];
  end

  assign lookup_address[0] = class_word[0][OFFSET_BITS-1:0] + class_word[1][OFFSET_BITS-1:0];
  assign lookup_address[1] = class_word[2][OFFSET_BITS-1:0] + class_word[3][OFFSET_BITS-1:0];

  logic [1:0] class_any;
  logic [1:0] status_15;

  assign class_any = class_status[0] | class_status[1] | class_status[2] | class_status[3];

  always_ff @(posedge clk) begin
    status_15 <= {2{lookup[CLASS_STAGE]}} & class_any;
  end

  // Error sources: partitions in bits 3:0, join tables in 7:4 once read
  logic [3:0] class_source;
  logic [3:0] source_15;

  for (genvar partition = 0; partition < 4; partition++) begin : gen_source
    assign class_source[partition] = |class_status[partition];
  end

  always_ff @(posedge clk) begin
    source_15 <= {4{lookup[CLASS_STAGE]}} & class_source;
  end

  // STAGE 15: T0 AND T1 WORDS
  logic [31:0]            source_word;
  logic [31:0]            destination_word;
  logic                   offset_clk;
  logic [OFFSET_BITS-1:0] source_offset;
  logic [OFFSET_BITS-1:0] destination_offset;
  logic [1:0]             pair_status;
  logic [1:0]             status_16;

  assign source_word = join_correct(table_read[0]);
  assign destination_word = join_correct(table_read[1]);
  assign pair_status = join_status(table_read[0]) | join_status(table_read[1]);

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (lookup[CLASS_STAGE+1]),
    .scan_enable (scan_enable),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    source_offset <= source_word[OFFSET_BITS-1:0];
    destination_offset <= destination_word[OFFSET_BITS-1:0];
  end

  logic [5:0] source_16;

  always_ff @(posedge clk) begin
    status_16 <= {2{lookup[CLASS_STAGE+1]}} & (status_15 | pair_status);
    source_16 <= {6{lookup[CLASS_STAGE+1]}} & {|join_status(table_read[1]), |join_status(table_read[0]), source_15};
  end

  // STAGE 16: T2 ADDRESS
  logic [1:0] status_17;

  assign lookup_address[2] = source_offset + destination_offset;

  logic [5:0] source_17;

  always_ff @(posedge clk) begin
    status_17 <= {2{lookup[CLASS_STAGE+2]}} & status_16;
    source_17 <= {6{lookup[CLASS_STAGE+2]}} & source_16;
  end

  // STAGE 17: T2 WORD
  logic [31:0]            pair_word;
  logic                   pair_clk;
  logic [OFFSET_BITS-1:0] pair_offset;
  logic [1:0]             status_18;

  assign pair_word = join_correct(table_read[2]);

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (lookup[CLASS_STAGE+3]),
    .scan_enable (scan_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_offset <= pair_word[OFFSET_BITS-1:0];
  end

  logic [6:0] source_18;

  always_ff @(posedge clk) begin
    status_18 <= {2{lookup[CLASS_STAGE+3]}} & (status_17 | join_status(table_read[2]));
    source_18 <= {7{lookup[CLASS_STAGE+3]}} & {|join_status(table_read[2]), source_17};
  end

  // STAGE 18: T3 ADDRESS
  logic [1:0] status_19;

  assign lookup_address[3] = pair_offset + join_sum;

  logic [6:0] source_19;

  always_ff @(posedge clk) begin
    status_19 <= {2{lookup[CLASS_STAGE+4]}} & status_18;
    source_19 <= {7{lookup[CLASS_STAGE+4]}} & source_18;
  end

  // STAGE 19: T3 WORD INTO THE RESULT
  logic [31:0] final_word;
  logic [1:0]  final_status;
  logic [7:0]  final_source;
  result_t     result;

  assign final_word = join_correct(table_read[3]);
  assign final_status = status_19 | join_status(table_read[3]);
  assign final_source = {|join_status(table_read[3]), source_19};

  // OVERRUN FLAG
  // A drop in the cycle in which a result loads goes into that result.
  logic overrun;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= (overrun | drop) & ~stage_valid[CLASS_STAGE+5];
    end
  end

  // OVERRUN COUNT
  // The drops that the next result reports, held at 15 once reached. A drop in the load cycle counts in that
  // result, as it does for the flag, which is set exactly when the count is not zero.
  logic [3:0] overrun_count;
  logic [3:0] overrun_total;
  logic       count_step;

  assign count_step = drop & (overrun_count != 4'd15);
  assign overrun_total = overrun_count + {3'd0, count_step};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_count <= '0;
    end else if (stage_valid[CLASS_STAGE+5]) begin
      overrun_count <= '0;
    end else begin
      overrun_count <= overrun_total;
    end
  end

  always_comb begin
    result = '0;
    result.tag = result_tag;
    result.overrun = overrun | drop;
    result.overrun_count = overrun_total;
    result.ack = write[CLASS_STAGE+5];
    if (lookup[CLASS_STAGE+5]) begin
      {result.table_error, result.partition_error} = final_source;
      if (final_status[1]) begin
        result.action = 12'hFFF;
        result.uncorrectable = 1'b1;
      end else begin
        result.rule_id = final_word[19:0];
        result.action = final_word[31:20];
        result.corrected = final_status[0];
      end
    end
  end

  // RESULT REGISTER
  logic result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= stage_valid[CLASS_STAGE+5];
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage_valid[CLASS_STAGE+5]),
    .scan_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= result;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(table_write));
    end
  end

endmodule
