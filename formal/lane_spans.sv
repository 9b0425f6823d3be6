// ----------------------------------------------------------------------------
// lane_spans.sv
// Lane word spans of the interface specification
// ----------------------------------------------------------------------------

// Word k+m of a lane comes at least ceil(m P) - BURST cycles after word k,
// with P = PERIOD/SCALE core cycles. That holds for every k and m exactly
// when each word comes no earlier than the latest bound that an earlier
// word sets, so one register keeps the earliest cycle of the next word,
// relative to the current cycle and in units of 1/SCALE cycle. Before the
// first word the bound is at its lowest, which admits any history.
module lane_spans #(
  parameter int PERIOD  = 459,
  parameter int SCALE   = 269,
  parameter int BURST   = 1,
  parameter bit ASSUMED = 1
) (
  input  logic clk,
  input  logic valid,
  output logic legal,
  output logic broken
);

  localparam logic signed [15:0] LOWEST = 16'(-BURST * SCALE);
  localparam logic signed [15:0] STEP   = 16'(PERIOD - SCALE);
  localparam logic signed [15:0] CYCLE  = 16'(SCALE);
  localparam logic signed [15:0] NOW    = 16'sd0;

  logic signed [15:0] earliest = LOWEST;
  logic               broken_before = 1'b0;

  assign legal  = !valid || earliest <= NOW;
  assign broken = broken_before || !legal;

  // A word past the bound only marks the lane broken, and the bound then
  // restarts from that word as if it had been on time.
  always_ff @(posedge clk) begin
    if (valid) begin
      earliest <= (earliest > NOW) ? STEP : earliest + STEP;
    end else if (earliest - CYCLE < LOWEST) begin
      earliest <= LOWEST;
    end else begin
      earliest <= earliest - CYCLE;
    end
    broken_before <= broken;
  end

  if (ASSUMED) begin : in_pattern
    always_comb begin
      assume (legal);
    end
  end

endmodule
