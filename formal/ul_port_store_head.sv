module ul_port_store_head #(
  parameter int         FIFO_DEPTH  = 8,
  parameter logic [1:0] KIND_RECORD = 2'd0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        head_valid,
  input  logic [1:0]                  head_kind,
  input  logic [69:0]                 head_body,
  input  logic                        head_record,
  input  logic [15:0]                 head_id,
  input  logic [$clog2(FIFO_DEPTH):0] fifo_count
);

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      assert (head_record == (head_valid && head_kind == KIND_RECORD));
      if (head_record) begin
        assert (head_id == head_body[69:54]);
      end
      assert (fifo_count <= ($clog2(FIFO_DEPTH)+1)'(FIFO_DEPTH));
    end
  end

endmodule

bind ul_port_store ul_port_store_head #(
  .FIFO_DEPTH  (FIFO_DEPTH),
  .KIND_RECORD (KIND_RECORD)
) u_head_check (.*);
