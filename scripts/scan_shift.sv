// Scan shift through every chain of a netlist, with chain lengths learned from the outputs.
module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter int MAX_LENGTH = 4096,   // longest chain that can be found
  parameter int PATTERN = 256        // bits shifted through each chain
) (
  output logic              clk,
  output logic              scan_enable,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 10ns;  // shift clock, 100 MHz
  localparam int WALKING_ONE = 16;    // zeros before and after the single one

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // PATTERN
  // A walking one, then a random sequence, each chain its own. Zeros follow the pattern.
  logic [PATTERN-1:0] pattern [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = '0;
      pattern[chain][WALKING_ONE] = 1'b1;
      for (int bit_index = 3 * WALKING_ONE; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end
  end

  // SHIFT
  // Every register starts unknown, so a chain's output is first known in the cycle that equals its length.
  int length [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic inverting [CHAINS];
  int flops;     // chain flops, used spare registers among them
  int used;      // used spare registers, which join the chains
  int spares;    // unused spare registers, which stay off the chains
  real balance;  // percent above the mean that a chain may hold

  initial begin
    int total;
    int longest;
    real mean;
    bit failed;
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan-shift: no flop count given (+flops=N)");
    end
    if (!$value$plusargs("used=%d", used)) begin
      $fatal(1, "scan-shift: no count of used spare registers given (+used=N)");
    end
    if (!$value$plusargs("spares=%d", spares)) begin
      $fatal(1, "scan-shift: no spare register count given (+spares=N)");
    end
    if (!$value$plusargs("balance=%f", balance)) begin
      $fatal(1, "scan-shift: no bound on the chain lengths given (+balance=PERCENT)");
    end
    scan_enable = 1'b1;
    scan_in = 'x;
    length = '{default: -1};
    mismatches = '{default: 0};
    unknowns = '{default: 0};
    @(posedge clk);
    #(PERIOD / 4);
    for (int cycle = 0; cycle < MAX_LENGTH + PATTERN; cycle++) begin
      bit done;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge clk);
      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && !$isunknown(scan_out[chain])) begin
          length[chain] = cycle;
          inverting[chain] = scan_out[chain] ^ pattern[chain][0];
        end
        if (length[chain] >= 0 && cycle - length[chain] < PATTERN) begin
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverting[chain])) begin
            mismatches[chain]++;
          end
        end
        done &= length[chain] >= 0 && cycle - length[chain] >= PATTERN - 1;
      end
      if (done) begin
        break;
      end
      @(posedge clk);
      #(PERIOD / 4);
    end

    // VERDICT
    // Each flop has only an inverted output, so a chain of odd length inverts.
    total = 0;
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += length[chain];
      if (length[chain] <= 0 || length[chain] > MAX_LENGTH) begin
        $display("chain %0d: FAIL, output never known, or known before any flop could load", chain);
        failed = 1'b1;
      end else if (mismatches[chain] || unknowns[chain] || inverting[chain] != length[chain] % 2) begin
        $display("chain %0d: FAIL, length %0d, %0d bits wrong, %0d unknown, %0s", chain, length[chain],
                 mismatches[chain], unknowns[chain], inverting[chain] ? "inverting" : "not inverting");
        failed = 1'b1;
      end else begin
        $display("chain %0d: length %0d, %0s", chain, length[chain], inverting[chain] ? "inverting" : "not inverting");
      end
    end
    $display("scan-shift: %0d chains, %0d flops on chains, %0d scan flops in the netlist, ", CHAINS, total, flops,
             "%0d of them used spare registers, %0d spare registers apart", used, spares);
    if (total != flops) begin
      $display("scan-shift: FAIL, the chains hold %0d flops, not the netlist's %0d", total, flops);
      failed = 1'b1;
    end

    // BALANCE
    mean = real'(total) / CHAINS;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      if (length[chain] > mean * (1.0 + balance / 100.0)) begin
        $display("chain %0d: FAIL, length %0d is %.1f%% over the mean of %.1f, bound %.1f%%", chain, length[chain],
                 100.0 * (length[chain] / mean - 1.0), mean, balance);
        failed = 1'b1;
      end
    end
    $display("scan-shift: mean length %.1f, longest %0d, %.1f%% over the mean, bound %.1f%%", mean, longest,
             100.0 * (longest / mean - 1.0), balance);
    if (failed) begin
      $display("SCAN-SHIFT FAIL");
      $fatal(1, "scan-shift check failed");
    end
    $display("SCAN-SHIFT PASS");
    $finish;
  end

endmodule

// The partition's four chains
module scan_shift_partition;

  logic       clk;
  logic       scan_enable;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  trie_partition dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_check #(.CHAINS(4)) u_check (.*);

endmodule

// The top's 20 chains, four through each partition
module scan_shift_top;

  logic        clk;
  logic        scan_enable;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  mashhad_pcl dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_check #(.CHAINS(20)) u_check (.*);

endmodule
