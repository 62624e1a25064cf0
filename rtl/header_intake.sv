// Header input register, two-entry queue and issue in slot phase 0.
module header_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         hdr_valid,
  input  logic [191:0] hdr_data,
  output logic         hdr_credit,
  output logic         issue_valid,
  output logic [191:0] issue_header,
  output logic         drop          // header in the input register lost this cycle
);

  // SLOT COUNTER
  logic [1:0] slot;
  logic       slot_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (slot == 2'd2) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  assign slot_zero = (slot == 2'd0);

  // INPUT REGISTER
  logic         input_valid;
  logic [191:0] input_header;
  logic         input_clk;

  always_ff @(posedge clk) begin
    input_valid <= hdr_valid & rst_n;
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (hdr_valid),
    .scan_enable (scan_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_header <= hdr_data;
  end

  // QUEUE CONTROL
  // The issue select is kept in one-hot registers, decoded a cycle early from the next queue
  // state, so that the path from the queue to the partitions is a single AND-OR.
  logic [1:0] fifo_count;
  logic [1:0] fifo_count_next;
  logic       read_pointer;
  logic       read_pointer_next;
  logic       write_pointer;
  logic       select_input;    // queue empty
  logic       select_entry0;
  logic       select_entry1;
  logic       fifo_full;
  logic       issue_from_fifo;
  logic       issue_direct;
  logic       push;

  assign fifo_full = (fifo_count == 2'd2);

  assign issue_from_fifo = slot_zero & ~select_input;
  assign issue_direct = slot_zero & select_input & input_valid;
  assign issue_valid = issue_from_fifo | issue_direct;

  // The queue is full after this cycle's issue only if nothing left it.
  assign drop = input_valid & fifo_full & ~issue_from_fifo;
  assign push = input_valid & ~issue_direct & ~drop;

  assign fifo_count_next = fifo_count + {1'b0, push} - {1'b0, issue_from_fifo};
  assign read_pointer_next = read_pointer ^ issue_from_fifo;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      select_input <= 1'b1;
      select_entry0 <= 1'b0;
      select_entry1 <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      read_pointer <= read_pointer_next;
      write_pointer <= write_pointer ^ push;
      select_input <= (fifo_count_next == 2'd0);
      select_entry0 <= (fifo_count_next != 2'd0) & ~read_pointer_next;
      select_entry1 <= (fifo_count_next != 2'd0) & read_pointer_next;
    end
  end

  // QUEUE ENTRIES
  logic [191:0] entry_header [2];

  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    logic         entry_clk;
    logic [191:0] header;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == entry[0])),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      header <= input_header;
    end

    assign entry_header[entry] = header;
  end

  // ISSUE SELECT
  assign issue_header = ({192{select_input}} & input_header)
                      | ({192{select_entry0}} & entry_header[0])
                      | ({192{select_entry1}} & entry_header[1]);

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    hdr_credit <= issue_valid & rst_n;
  end

  // CHECKS
  // The credits that a parser keeping the credit rule holds, kept for the checks alone.
  logic signed [3:0] parser_credits;
  logic              parser_overdrawn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parser_credits <= 4'sd2;
      parser_overdrawn <= 1'b0;
    end else begin
      parser_credits <= parser_credits - {3'd0, hdr_valid} + {3'd0, hdr_credit};
      if (hdr_valid && parser_credits <= 4'sd0) begin
        parser_overdrawn <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (fifo_count <= 2'd2);
      assert ($onehot({select_input, select_entry0, select_entry1}));
      assert (select_input == (fifo_count == 2'd0));
      assert (!(issue_valid && !slot_zero));
      assert (parser_overdrawn || parser_credits <= 4'sd2);
      assert (parser_overdrawn || !drop);
    end
  end

endmodule
