// Control outputs stay known after reset, with memories and data registers left unknown.
module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 1ns;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 3;  // reset edges before the outputs are judged
  localparam int TRAFFIC_CYCLES = 90;
  localparam int DRAIN_CYCLES = 40;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         hdr_valid;
  logic [191:0] hdr_data;
  logic         hdr_credit;
  logic         res_valid;
  logic [63:0]  res_data;
  logic [575:0] rx_in;
  logic [575:0] rx_out;
  logic         scan_enable;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  mashhad_pcl dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // CONTROL OUTPUTS
  // The partitions' class_valid is read at their ports, which the top's netlist keeps.
  logic [3:0] class_valid;
  assign class_valid = {dut.u_dst_low.class_valid, dut.u_dst_high.class_valid,
                        dut.u_src_low.class_valid, dut.u_src_high.class_valid};

  int unsigned cycle;
  int unsigned judged;
  int unsigned unknown_cycles;
  bit          judging;

  always @(negedge clk) begin
    if (judging) begin
      judged++;
      if ($isunknown({hdr_credit, res_valid, class_valid, scan_out})) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("cycle %0d: unknown control output: hdr_credit %b res_valid %b class_valid %b scan_out %b",
                   cycle, hdr_credit, res_valid, class_valid, scan_out);
        end
      end
    end
  end

  // PARSER
  // Two credits after reset, one spent a header, one back for each hdr_credit pulse.
  int credits;
  int unsigned sent;
  int unsigned results;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      credits <= 2;
    end else begin
      credits <= credits + int'(hdr_credit === 1'b1) - int'(hdr_valid === 1'b1);
    end
    if (rst_n && res_valid === 1'b1) begin
      results++;
    end
  end

  function automatic logic [191:0] lookup(input int unsigned number);
    logic [191:0] header;
    header = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    header[191] = 1'b0;
    header[190] = number[0];
    header[189:174] = 16'(number);
    return header;
  endfunction

  // Writes to a root word, a node, a join table word, a boundary entry and the protocol map, with random
  // check bits
  function automatic logic [191:0] write(input int unsigned number);
    logic [5:0]   targets [5] = '{6'b000000, 6'b011001, 6'b100011, 6'b100100, 6'b100110};
    logic [191:0] header;
    header = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    header[191] = 1'b1;
    header[189:174] = 16'(number);
    header[173:168] = targets[number % 5];
    header[167:152] = 16'($urandom_range(0, 7));
    return header;
  endfunction

  task automatic reset(input int cycles);
    rst_n <= 1'b0;
    hdr_valid <= 1'bx;
    hdr_data <= 'x;
    repeat (cycles) @(posedge clk);
    #(PERIOD / 4);
    rst_n <= 1'b1;
    hdr_valid <= 1'b0;
    hdr_data <= 'x;
    sent = 0;
    results = 0;
  endtask

  // A header goes out in the first cycle after reset, then whenever a credit is held and the draw allows. A
  // third of them are writes.
  task automatic traffic(input int cycles);
    for (int count = 0; count < cycles; count++) begin
      if (count == 0 || credits > 0 && $urandom_range(0, 3) != 0) begin
        sent++;
        hdr_valid <= 1'b1;
        hdr_data <= ($urandom_range(0, 2) == 0) ? write(sent) : lookup(sent);
      end else begin
        hdr_valid <= 1'b0;
        hdr_data <= 'x;
      end
      @(posedge clk);
      #(PERIOD / 4);
    end
    hdr_valid <= 1'b0;
    hdr_data <= 'x;
  endtask

  // RUN
  // The pass-through and scan inputs carry data or unknowns throughout, and the header bus is unknown in
  // reset and between headers.
  initial begin
    scan_enable = 1'b0;
    scan_in = 'x;
    rx_in = 'x;
    rst_n = 1'b0;
    hdr_valid = 1'bx;
    hdr_data = 'x;
    fork
      forever begin
        @(posedge clk);
        #(PERIOD / 4);
        rx_in <= {18{$urandom}};
      end
    join_none

    // First reset, then traffic with a reset in its midst
    repeat (SETTLE_CYCLES) @(posedge clk);
    #(PERIOD / 4);
    judging = 1'b1;
    reset(RESET_CYCLES - SETTLE_CYCLES);
    traffic(TRAFFIC_CYCLES / 2);
    reset(RESET_CYCLES);
    traffic(TRAFFIC_CYCLES / 2);
    repeat (DRAIN_CYCLES) @(posedge clk);

    // VERDICT
    // Every header sent since the last reset must have given one result, so that quiet outputs can't pass.
    $display("four-state: %0d cycles judged, %0d with an unknown control output", judged, unknown_cycles);
    $display("four-state: %0d headers and %0d results after the last reset", sent, results);
    if (unknown_cycles == 0 && sent > 0 && results == sent) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

endmodule
