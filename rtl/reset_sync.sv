// ----------------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer with registered fan-out
// ----------------------------------------------------------------------------

module reset_sync #(
  parameter int EXTRA_STAGES = 0
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic                  rst_n_sync;
  logic [EXTRA_STAGES:0] fanout;

  // synchronizer
  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // fan-out register
  always_ff @(posedge clk) begin
    fanout[0] <= ~rst_n_sync;
  end

  // extra fan-out stages
  for (genvar i = 1; i <= EXTRA_STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      fanout[i] <= fanout[i-1];
    end
  end

  assign rst = fanout[EXTRA_STAGES];

endmodule
