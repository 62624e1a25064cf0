// Slot identifiers of issued headers, carried from issue to the result.
module token_pipeline
  import pcl_pkg::*;
#(
  parameter int STAGES = RESULT_STAGE
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         issue_valid,
  input  logic                         issue_write,
  output logic [SLOT_ID_BITS-1:0]      issue_slot,
  output logic [STAGES:1]              stage_valid,
  output logic [STAGES:1]              stage_write,
  output logic [STAGES:1][SLOT_ID_BITS-1:0] stage_slot
);

  // SLOT IDENTIFIER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= '0;
    end else if (issue_valid) begin
      issue_slot <= issue_slot + 1'b1;
    end
  end

  // TOKENS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_write <= {stage_write[STAGES-1:1], issue_write};
    stage_slot <= {stage_slot[STAGES-1:1], issue_slot};
  end

  // CHECKS
  // Headers issue three or more cycles apart, so a slot identifier is free again before it is reused.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : gen_check
    always_ff @(posedge clk) begin
      if (rst_n && issue_valid) begin
        assert (!(stage_valid[stage] && stage_slot[stage] == issue_slot));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && issue_valid) begin
      assert (stage_valid[2:1] == 2'b00);
    end
  end

endmodule
