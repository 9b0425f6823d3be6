// ----------------------------------------------------------------------------
// rate_match_stress_tb.sv
// Random quad traffic into rate_match, ready high
// ----------------------------------------------------------------------------

module rate_match_stress_tb;
  import waveney_pkg::*;
  timeunit 1ns; timeprecision 1ps;
  logic clk = 0, rst = 1;
  always #0.4545 clk = ~clk;
  logic [1:0] in_valid; logic [131:0] in_block; logic [3:0] in_port, in_waited;
  logic [1:0] out_valid; logic [131:0] out_data; logic [3:0] out_port, rm_overflow, idle_inserted, idle_deleted;
  logic [3:0] port_10g;
  rate_match dut (.clk(clk), .rst(rst), .test_enable(1'b0), .mode(2'd2), .port_10g(port_10g), .in_valid(in_valid),
    .in_block(in_block), .in_port(in_port), .in_waited(in_waited), .in_gap(1'b0), .port_up(4'b1111), .load_ok(1'b1),
    .out_valid(out_valid), .out_data(out_data), .out_port(out_port), .rm_overflow(rm_overflow),
    .idle_inserted(idle_inserted), .idle_deleted(idle_deleted));

  logic [2:0] wanting;
  assign wanting = 3'(dut.want[0] != 0) + 3'(dut.want[1] != 0) + 3'(dut.want[2] != 0) + 3'(dut.want[3] != 0);
  for (genvar p = 0; p < 4; p++) begin : port
    pacer_probe #(.G(9), .P(p)) u (
      .clk (clk), .rst (rst), .quad (dut.quad), .load_ok (1'b1), .up (1'b1),
      .slots (dut.port_logic[p].slots), .debt (dut.port_logic[p].debt), .debt_next (dut.port_logic[p].debt_next),
      .count (dut.port_logic[p].count), .present_items (dut.port_logic[p].present_items),
      .refill (dut.port_logic[p].refill), .refill_next (dut.port_logic[p].refill_next),
      .leave_discard (dut.port_logic[p].leave_discard), .sent (dut.port_logic[p].sent),
      .skip_use (dut.port_logic[p].skip_use), .gap_use (dut.port_logic[p].gap_use),
      .usable (dut.port_logic[p].usable), .want (dut.want[p]), .skip (dut.port_logic[p].skip),
      .skip_next (dut.port_logic[p].skip_next), .gap_pending (dut.port_logic[p].gap_pending), .wanting (wanting));
  end

  // Per port: an accumulator at the nominal rate times (1 + offset), each block held back 0 to 3
  // cycles at random, at least two cycles between blocks of a port, two blocks per cycle at most
  longint acc [4]; longint due [4][$]; longint last [4]; int offset_ppm [4]; longint seq [4];
  int unsigned state = 32'h1234567;
  function automatic int unsigned draw();
    state = state ^ (state << 13); state = state ^ (state >> 17); state = state ^ (state << 5);
    return state;
  endfunction
  longint cycle;
  initial begin
    int seed;
    longint cycles;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000000;
    state = 32'h9E3779B9 * (seed + 1);
    port_10g = (seed % 3 == 0) ? 4'b0000 : (seed % 3 == 1) ? 4'b1100 : 4'b0001;
    for (int p = 0; p < 4; p++) begin acc[p] = draw() % 8800; last[p] = -10; seq[p] = 0; end
    in_valid = 0; in_block = 0; in_port = 0; in_waited = 0;
    repeat (20) @(posedge clk);
    rst = 0;
    for (cycle = 0; cycle < cycles; cycle++) begin
      int k;
      @(negedge clk);
      if (cycle % 20000 == 0)
        for (int p = 0; p < 4; p++) offset_ppm[p] = int'(draw() % 12001) - 6000;
      for (int p = 0; p < 4; p++) begin
        longint rate;
        rate = port_10g[p] ? 1250 : 3125;
        acc[p] += rate * (1000000 + offset_ppm[p]);
        if (acc[p] >= 64'd8800 * 1000000) begin
          acc[p] -= 64'd8800 * 1000000;
          due[p].push_back(cycle + (draw() % 4));
        end
      end
      in_valid = 0; k = 0;
      for (int j = 0; j < 4; j++) begin
        int p;
        p = (int'(cycle) + j) % 4;
        if (k < 2 && due[p].size() > 0 && due[p][0] <= cycle && cycle - last[p] >= 2) begin
          logic [65:0] block;
          void'(due[p].pop_front());
          last[p] = cycle;
          seq[p]++;
          if (draw() % 2 == 0) block = {56'd0, TYPE_IDLE, SYNC_CONTROL};
          else block = {32'(draw()), 32'(seq[p]), SYNC_DATA};
          in_block[66 * k +: 66] = block;
          in_port[2 * k +: 2] = 2'(p);
          in_waited[2 * k +: 2] = 2'(draw() % 4);
          in_valid[k] = 1'b1;
          k++;
        end
      end
    end
    $display("stress seed %0d port_10g %b: %0d cycles", seed, port_10g, cycles);
    $finish;
  end
endmodule
