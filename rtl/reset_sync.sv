module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic async_set;
  logic reset_stage0;
  logic reset_stage1;

  // shift mode must be able to clock the domain, so the reset is held off while scan_mode is set
  assign async_set = ~rst_n & ~scan_mode;

  always_ff @(posedge clk or posedge async_set) begin
    if (async_set) begin
      reset_stage0 <= 1'b1;
      reset_stage1 <= 1'b1;
    end else begin
      reset_stage0 <= 1'b0;
      reset_stage1 <= reset_stage0;
    end
  end

  assign rst = reset_stage1 & ~scan_mode;

endmodule
