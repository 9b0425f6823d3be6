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

  // Mode copy
  // The mode changes only with a group restart, which holds rst for 16
  // cycles, so a copy one cycle late is safe.
  logic hundred_q;

  always_ff @(posedge clk) begin
    hundred_q <= hundred;
  end

  // Bit interleave at 100G, slot 0 takes the whole word otherwise
  logic [39:0]     lead_next;
  logic [3:0][7:0] side_next;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lead_next[j] = hundred_q ? in_data[5*j] : in_data[j];
    end
    lead_next[39:8] = hundred_q ? 32'd0 : in_data[39:8];
    for (int k = 1; k < 5; k++) begin
      for (int j = 0; j < 8; j++) begin
        side_next[k-1][j] = hundred_q && in_data[k + 5*j];
      end
    end
  end

  // Registers
  // Slots 1 to 4 carry eight bits and share one valid.
  logic            lead_valid;
  logic            side_valid;
  logic [39:0]     lead_data;
  logic [3:0][7:0] side_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_valid <= 1'b0;
      side_valid <= 1'b0;
    end else begin
      lead_valid <= in_valid;
      side_valid <= in_valid && hundred_q;
    end
  end

  always_ff @(posedge clk) begin
    lead_data <= lead_next;
    side_data <= side_next;
  end

  assign out_valid = {{4{side_valid}}, lead_valid};

  always_comb begin
    out_data = '0;
    out_data[39:0] = lead_data;
    for (int k = 1; k < 5; k++) begin
      out_data[40*k +: 8] = side_data[k-1];
    end
  end

endmodule
