// ----------------------------------------------------------------------------
// lane_spans_check.sv
// Span bound against every pair of words
// ----------------------------------------------------------------------------

// Within its first HISTORY cycles a lane meets the bound of lane_spans
// exactly when every pair of its words meets the span directly.
module lane_spans_check #(
  parameter int PERIOD       = 1697,
  parameter int SCALE        = 1000,
  parameter int SLACK        = 1000,
  parameter int DIRECT_SLACK = SLACK,
  parameter int HISTORY      = 24
) (
  input  logic clk,
  input  logic valid
);

  logic legal;
  logic broken;

  lane_spans #(
    .PERIOD  (PERIOD),
    .SCALE   (SCALE),
    .SLACK   (SLACK),
    .ASSUMED (1'b0)
  ) u_spans (
    .clk    (clk),
    .valid  (valid),
    .legal  (legal),
    .broken (broken)
  );

  // Words of the last cycles, bit d-1 for d cycles ago
  logic [HISTORY-1:0] history = '0;
  logic [7:0]         cycle = '0;
  logic               broken_before = 1'b0;

  always_ff @(posedge clk) begin
    history <= {history[HISTORY-2:0], valid};
    if (cycle != 8'hff) begin
      cycle <= cycle + 8'd1;
    end
    broken_before <= broken;
  end

  // A word now and m words back to a word d cycles ago
  logic direct;

  always_comb begin
    direct = 1'b1;
    if (valid) begin
      for (int d = 1; d < HISTORY; d++) begin
        if (history[d-1] && d <= int'(cycle)) begin
          int words;
          words = 0;
          for (int j = 1; j <= d; j++) begin
            words += int'(history[j-1]);
          end
          if (d * SCALE < words * PERIOD - DIRECT_SLACK) begin
            direct = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    if (int'(cycle) < HISTORY - 1 && !broken_before) begin
      assert (legal == direct);
    end
  end

endmodule
