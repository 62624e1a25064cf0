module join_chain_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pcl_pkg::*;
  import pcl_model_pkg::*;

  // The intake drops at most 13 headers between two result loads, so the count's hold at 15 cannot be
  // reached from the top's ports. This bench drives the join chain's drop input and result loads
  // directly. Loads are acknowledgements, so the tables stay idle.
  localparam int LOAD = CLASS_STAGE + 5;
  localparam int RANDOM_CYCLES = 4000;

  logic                            clk;
  logic                            rst_n;
  logic                            drop;
  logic [RESULT_STAGE:CLASS_STAGE] stage_valid;
  logic [15:0]                     result_tag;
  logic                            res_valid;
  logic [63:0]                     res_data;

  join_chain dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (1'b0),
    .class_data   ('0),
    .class_error  ('0),
    .stage_valid  (stage_valid),
    .stage_write  (stage_valid),
    .join_write   (4'd0),
    .join_address ('0),
    .join_data    ('0),
    .join_sum     ('0),
    .result_tag   (result_tag),
    .drop         (drop),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  initial begin
    clk = 1'b0;
    forever #0.444 clk = ~clk;
  end

  // REFERENCE AND COUNTS
  pcl_model  model;
  int        seed;
  int        errors;
  int        pending;             // drops since the last load or reset
  bit        pending_lost;        // a reset cleared drops that no result reported
  bit        check_due;
  bit [63:0] expected;
  int        results;
  int        count_results [16];
  int        results_by_drops [int];
  int        held_load_cycle_results;   // more than 15 drops, the last in the load cycle
  int        zero_after_lost;           // first result after a reset that cleared drops, with a count of 0
  string     counts;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR: %s", message);
  endfunction

  // One cycle. Inputs change at the falling edge, and the result of the previous cycle's load is checked first.
  task automatic step(bit drop_now, bit load_now, bit reset_now = 1'b0);
    @(negedge clk);
    if (check_due && (res_valid !== 1'b1 || res_data !== expected)) begin
      fail($sformatf("result %0d: res_valid %b, data %016h, expected %016h", results, res_valid, res_data, expected));
    end else if (!check_due && res_valid !== 1'b0) begin
      fail($sformatf("res_valid is %b with no load", res_valid));
    end
    check_due = 1'b0;

    rst_n = !reset_now;
    drop = drop_now;
    stage_valid = '0;
    stage_valid[LOAD] = load_now;
    result_tag = 16'($urandom);

    if (reset_now) begin
      if (pending > 0) pending_lost = 1'b1;
      pending = 0;
    end else if (load_now) begin
      pending += drop_now;
      expected = model.report_drops({32'd0, result_tag, 16'h0001}, pending);
      check_due = 1'b1;
      results++;
      count_results[expected[15:12]]++;
      results_by_drops[pending]++;
      if (pending > 15 && drop_now) held_load_cycle_results++;
      if (pending_lost && expected[15:12] == 4'd0) zero_after_lost++;
      pending_lost = 1'b0;
      pending = 0;
    end else begin
      pending += drop_now;
    end
  endtask

  task automatic drops_then_load(int count, bit drop_in_load, int gap = 1);
    for (int i = 0; i < count; i++) step(1'b1, 1'b0);
    repeat (gap) step(1'b0, 1'b0);
    step(drop_in_load, 1'b1);
  endtask

  initial begin
    errors = 0;
    pending = 0;
    pending_lost = 1'b0;
    check_due = 1'b0;
    results = 0;
    count_results = '{default: 0};
    held_load_cycle_results = 0;
    zero_after_lost = 0;
    rst_n = 1'b0;
    drop = 1'b0;
    stage_valid = '0;
    result_tag = '0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test join_drops, seed %0d", seed);
    model = new();

    repeat (4) step(1'b0, 1'b0, 1'b1);

    // Every count, with and without a drop in the load cycle
    for (int count = 0; count <= 15; count++) begin
      drops_then_load(count, 1'b0);
      drops_then_load(count, 1'b1);
    end

    // 14 to 20 drops, then 15 held through a drop in the load cycle
    for (int count = 14; count <= 20; count++) drops_then_load(count, 1'b0, 2);
    drops_then_load(15, 1'b1, 0);
    drops_then_load(15, 1'b1, 3);
    drops_then_load(24, 1'b1, 0);

    // Loads back to back, and drops cleared by reset
    for (int i = 0; i < 6; i++) step(i % 2 == 0, 1'b1);
    for (int count = 1; count <= 20; count += 6) begin
      for (int i = 0; i < count; i++) step(1'b1, 1'b0);
      step($urandom_range(1), 1'b0, 1'b1);
      step(1'b0, 1'b0);
      step(1'b0, 1'b1);
    end

    // Random drops, loads and resets
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      step($urandom_range(99) < 60, $urandom_range(99) < 4, $urandom_range(999) < 3);
    end
    step(1'b0, 1'b0);

    counts = "";
    for (int count = 0; count < 16; count++) counts = {counts, $sformatf(" %0d", count_results[count])};
    $display("join drops: %0d results, by count 0 to 15:%s", results, counts);
    $display("join drops: %0d results held at 15 with a drop in their load cycle, %0d with a count of 0 first after a reset that cleared drops",
             held_load_cycle_results, zero_after_lost);
    for (int count = 0; count <= 15; count++) begin
      if (count_results[count] == 0) fail($sformatf("bench: no result with a count of %0d", count));
    end
    for (int dropped = 14; dropped <= 20; dropped++) begin
      if (!results_by_drops.exists(dropped)) fail($sformatf("bench: no result with %0d drops", dropped));
    end
    if (held_load_cycle_results == 0) fail("bench: no result held at 15 with a drop in its load cycle");
    if (zero_after_lost == 0) fail("bench: no result with a count of 0 after a reset that cleared drops");
    $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule
