// Behavioural model of the 256x128 single-port SRAM macro.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic        we_in,
  input  logic [127:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [127:0] memory [256];

  // Read data is defined only in the cycle after an enabled access
  always_ff @(posedge clk) begin
    if (ce_in && $isunknown({we_in, addr_in})) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
