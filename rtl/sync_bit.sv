module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic              sync_stage0;
  logic [STAGES-1:1] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage0 <= d;
    for (int i = STAGES - 1; i > 1; i--) begin
      sync_stage[i] <= sync_stage[i-1];
    end
    sync_stage[1] <= sync_stage0;
  end

  assign q = sync_stage[STAGES-1];

endmodule
