// ----------------------------------------------------------------------------
// slot_demux.sv
// Splits a group lane word into its five slots
// ----------------------------------------------------------------------------

module slot_demux (
  input  logic         clk,
  input  logic         rst,
  input  logic         hundred,
  input  logic         in_valid,
  input  logic [39:0]  in_data,
  output logic [4:0]   out_valid,
  output logic [199:0] out_data
);

  logic [199:0] spread;

  // Bit interleave at 100G, slot 0 takes the whole word otherwise
  always_comb begin
    spread = '0;
    if (hundred) begin
      for (int k = 0; k < 5; k++) begin
        for (int j = 0; j < 8; j++) begin
          spread[40*k + j] = in_data[k + 5*j];
        end
      end
    end else begin
      spread[39:0] = in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else if (hundred) begin
      out_valid <= {5{in_valid}};
    end else begin
      out_valid <= {4'b0000, in_valid};
    end
  end

  always_ff @(posedge clk) begin
    out_data <= spread;
  end

endmodule
