// ----------------------------------------------------------------------------
// lane_spans.sv
// One word span bound of a lane
// ----------------------------------------------------------------------------

// Word k+m of a lane comes no earlier than m PERIOD - SLACK after word k,
// with both in units of 1/SCALE core cycle. For whole cycles that is the
// interface's form: ceil(m P) - B cycles is m P - B, and ceil(m T - S) - 1
// is m T - S - 1. The bound holds for every k and m exactly when each word
// comes no earlier than the latest bound that an earlier word sets, so one
// register keeps the earliest time of the next word, relative to the
// current cycle. Before the first word it is at its lowest, which admits
// any history.
module lane_spans #(
  parameter int PERIOD  = 1697,
  parameter int SCALE   = 1000,
  parameter int SLACK   = 1000,
  parameter bit ASSUMED = 1
) (
  input  logic clk,
  input  logic valid,
  output logic legal,
  output logic broken
);

  localparam logic signed [15:0] LOWEST = 16'(-SLACK);
  localparam logic signed [15:0] STEP   = 16'(PERIOD - SCALE);
  localparam logic signed [15:0] CYCLE  = 16'(SCALE);
  localparam logic signed [15:0] NOW    = 16'sd0;

  logic signed [15:0] earliest = LOWEST;
  logic               broken_before = 1'b0;

  assign legal  = !valid || earliest <= NOW;
  assign broken = broken_before || !legal;

  // A word before its bound only marks the lane broken, and the bound then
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
