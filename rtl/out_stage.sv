// ----------------------------------------------------------------------------
// out_stage.sv
// Registered block outputs with valid/ready hold
// ----------------------------------------------------------------------------

module out_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   in_valid,
  input  logic [131:0] in_data,
  input  logic [3:0]   in_port,
  output logic         load_ok,
  output logic [131:0] blk_data,
  output logic [1:0]   blk_valid,
  output logic [3:0]   blk_port,
  input  logic         blk_ready
);

  // A spare register takes the pair loaded in the cycle that ready falls, so
  // load_ok comes from a flip-flop and blk_ready drives no logic upstream.
  logic [1:0]   spare_valid;
  logic [131:0] spare_data;
  logic [3:0]   spare_port;
  logic         output_free;
  logic         take_input;

  assign load_ok     = !spare_valid[0];
  assign output_free = !blk_valid[0] || blk_ready;
  assign take_input  = load_ok && in_valid[0];

  // Valid registers
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid   <= 2'b00;
      spare_valid <= 2'b00;
    end else if (output_free) begin
      blk_valid   <= spare_valid[0] ? spare_valid : (load_ok ? in_valid : 2'b00);
      spare_valid <= 2'b00;
    end else if (take_input) begin
      spare_valid <= in_valid;
    end
  end

  // Output data and port
  always_ff @(posedge clk) begin
    if (output_free) begin
      if (spare_valid[0]) begin
        blk_data <= spare_data;
        blk_port <= spare_port;
      end else begin
        blk_data <= in_data;
        blk_port <= in_port;
      end
    end
  end

  // Spare data and port, loaded without waiting for the valid, which comes
  // late from the rate-match grant; spare_valid qualifies them
  always_ff @(posedge clk) begin
    if (!output_free && load_ok) begin
      spare_data <= in_data;
      spare_port <= in_port;
    end
  end

endmodule
