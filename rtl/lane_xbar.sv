// ----------------------------------------------------------------------------
// lane_xbar.sv
// Lane input register and 8x8 lane crossbar
// ----------------------------------------------------------------------------

module lane_xbar (
  input  logic         clk,
  input  logic         rst,
  input  logic [319:0] lane_data,
  input  logic [7:0]   lane_valid,
  input  logic [23:0]  sel,
  output logic [319:0] xbar_data,
  output logic [7:0]   xbar_valid
);

  logic [7:0][39:0] input_data;
  logic [7:0]       input_valid;
  logic [7:0][2:0]  select;

  // input register
  always_ff @(posedge clk) begin
    input_data <= lane_data;
    if (rst) begin
      input_valid <= '0;
    end else begin
      input_valid <= lane_valid;
    end
  end

  // Local copy of the selects, so that the long wire from the register file
  // drives eight flops instead of the 320 mux selects. A change is covered by
  // the 16-cycle group restart that every crossbar write starts.
  always_ff @(posedge clk) begin
    select <= sel;
  end

  // crossbar register
  for (genvar n = 0; n < 8; n++) begin : g_output
    always_ff @(posedge clk) begin
      xbar_data[40*n +: 40] <= input_data[select[n]];
      if (rst) begin
        xbar_valid[n] <= 1'b0;
      end else begin
        xbar_valid[n] <= input_valid[select[n]];
      end
    end
  end

endmodule
