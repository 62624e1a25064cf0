// Configuration words held from the input register until their writes land.
module trie_write_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_enable,
  input  logic              write,          // cfg_valid at the port
  input  logic [7:0]        write_address,
  input  logic [127:0]      write_data,
  output logic [1:0]        write_entry,    // entry that a write in this cycle takes
  output logic [3:0][7:0]   entry_address,
  output logic [3:0][127:0] entry_data
);

  // ENTRY POINTER
  // A write lands at most 12 cycles after it enters and writes come at least three cycles apart, so an entry is
  // taken again no earlier than the edge at which its old write lands, and the memory still sees the old word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= 2'd0;
    end else if (write) begin
      write_entry <= write_entry + 2'd1;
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic         entry_clock;
    logic [7:0]   stored_address;
    logic [127:0] stored_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_entry == 2'(entry)),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_address <= write_address;
      stored_data <= write_data;
    end

    assign entry_address[entry] = stored_address;
    assign entry_data[entry] = stored_data;
  end

endmodule
