module tx_rewrite (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_error,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,

  input  logic [47:0]  cfg_dst_mac,
  input  logic [47:0]  cfg_src_mac,
  input  logic [11:0]  cfg_vlan_id,

  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic         out_error,
  output logic [127:0] out_data,
  output logic [4:0]   out_count
);

  logic [127:0] data_next;
  logic [4:0]   count_next;

  // addresses and vlan id of the first word, bytes past the end cleared
  always_comb begin
    data_next = in_data;
    if (in_first) begin
      for (int i = 0; i < 6; i++) begin
        data_next[8*i +: 8]     = cfg_dst_mac[47-8*i -: 8];
        data_next[8*(i+6) +: 8] = cfg_src_mac[47-8*i -: 8];
      end
      data_next[115:112] = cfg_vlan_id[11:8];
      data_next[127:120] = cfg_vlan_id[7:0];
    end
    for (int i = 0; i < 16; i++) begin
      if (!in_keep[i]) begin
        data_next[8*i +: 8] = 8'd0;
      end
    end
  end

  always_comb begin
    count_next = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (in_keep[i]) begin
        count_next = 5'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_first <= in_first;
    out_last  <= in_last;
    out_error <= in_error;
    out_data  <= data_next;
    out_count <= count_next;
  end

endmodule
