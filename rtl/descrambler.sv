// ----------------------------------------------------------------------------
// descrambler.sv
// Self-synchronizing x^58 descrambler, two blocks per cycle
// ----------------------------------------------------------------------------

module descrambler (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   in_valid,
  input  logic [131:0] in_block,
  input  logic [3:0]   in_port,
  input  logic [3:0]   in_waited,
  input  logic         in_gap,
  output logic [1:0]   out_valid,
  output logic [131:0] out_block,
  output logic [3:0]   out_port,
  output logic [3:0]   out_waited,
  output logic         out_gap
);

  localparam int PORTS   = 4;
  localparam int HISTORY = 58;

  // ==========================================================================
  // Descrambler function
  // ==========================================================================

  // Bit k of the history is the scrambled bit received 58 - k bits before
  // the first payload bit, so history[57] is the most recent one.
  function automatic logic [63:0] descramble(input logic [63:0] payload, input logic [HISTORY-1:0] history);
    logic [121:0] stream;
    logic [63:0]  plain;
    stream = {payload, history};
    for (int i = 0; i < 64; i++) begin
      plain[i] = stream[i + 58] ^ stream[i + 19] ^ stream[i];
    end
    return plain;
  endfunction

  // ==========================================================================
  // Per-port history
  // ==========================================================================

  logic [HISTORY-1:0] history [PORTS];
  logic [63:0]        payload_first;
  logic [63:0]        payload_second;
  logic [1:0]         port_first;
  logic [1:0]         port_second;
  logic               same_port;
  logic [HISTORY-1:0] prior_first;
  logic [HISTORY-1:0] prior_second;

  assign payload_first  = in_block[65:2];
  assign payload_second = in_block[131:68];
  assign port_first     = in_port[1:0];
  assign port_second    = in_port[3:2];
  assign same_port      = in_valid[0] && (port_first == port_second);

  // Second block continues from the first of its port
  assign prior_first  = history[port_first];
  assign prior_second = same_port ? payload_first[63:6] : history[port_second];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (in_valid[1] && port_second == p[1:0]) begin
        history[p] <= payload_second[63:6];
      end else if (in_valid[0] && port_first == p[1:0]) begin
        history[p] <= payload_first[63:6];
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 2'b00;
      out_gap   <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_gap   <= in_gap;
    end
  end

  always_ff @(posedge clk) begin
    out_block[1:0]    <= in_block[1:0];
    out_block[65:2]   <= descramble(payload_first, prior_first);
    out_block[67:66]  <= in_block[67:66];
    out_block[131:68] <= descramble(payload_second, prior_second);
    out_port          <= in_port;
    out_waited        <= in_waited;
  end

endmodule
