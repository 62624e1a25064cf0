// Root step: picks and corrects the key's root entry and addresses its level-1 node.
module trie_root_step
  import pcl_pkg::*;
(
  input  logic        clk,
  input  logic        scan_enable,

  // key, at the edge that reads the root word
  input  logic        load,
  input  logic        ipv4,
  input  logic [24:0] rest,         // chunk bits below the root index

  // root word, in the cycle after the read
  input  logic        active,       // the root word belongs to a lookup
  input  logic [63:0] root_data,

  output logic        walk,         // read the level-1 node at child
  output logic [7:0]  child,
  output logic [7:0]  best,
  output logic        best_valid,
  output logic [1:0]  flags,        // uncorrectable, corrected
  output logic [24:0] rest_out
);

  // KEY REGISTER
  logic clock;
  logic key_ipv4;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .scan_enable (scan_enable),
    .gated_clk   (clock)
  );

  always_ff @(posedge clock) begin
    key_ipv4 <= ipv4;
    rest_out <= rest;
  end

  // ENTRY CORRECTION
  // Both entries are checked and the key's is picked after, which keeps the select out of the check trees.
  logic [31:0] entry;
  logic [4:0]  syndrome;
  logic        single;
  logic        double;
  logic [25:0] data;

  assign entry = key_ipv4 ? root_data[63:32] : root_data[31:0];
  assign syndrome = key_ipv4 ? short_syndrome(root_data[63:32]) : short_syndrome(root_data[31:0]);
  assign single = key_ipv4 ? ^root_data[63:32] : ^root_data[31:0];
  assign double = !single && syndrome != 5'd0;

  always_comb begin
    data = entry[25:0];
    for (int index = 0; index < 18; index++) begin
      data[index] = entry[index] ^ (single && syndrome == 5'(code_position(index)));
    end
  end

  // LEVEL-1 REQUEST
  // An uncorrectable entry ends the walk with no match, so the lookup reads class word 0.
  assign walk = active && !double && data[ROOT_CHILD_VALID];
  assign child = data[ROOT_CHILD +: 8];
  assign best = data[ROOT_RESULT +: 8];
  assign best_valid = !double && data[ROOT_RESULT_VALID];
  assign flags = {double, single};

endmodule
