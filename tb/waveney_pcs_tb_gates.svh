// ----------------------------------------------------------------------------
// waveney_pcs_tb_gates.svh
// Clock-gate expectations, judged by the gate check's watch
// ----------------------------------------------------------------------------

localparam int GATES_FREE   = 0;
localparam int GATES_OFF    = 1;
localparam int GATES_LOCKED = 2;

// Reset extension, restart and enable registers, with margin
localparam int GATE_SETTLE_CYCLES = 128;

int     gate_expect        [2] = '{GATES_FREE, GATES_FREE};
longint gate_since         [2] = '{0, 0};
longint gate_reset_cycle       = 0;
int     gates_found            = 0;
int     group_gates_found  [2] = '{0, 0};
int     engine_gates_found [2] = '{0, 0};
longint off_cycles             = 0;
longint locked_cycles          = 0;
bit     gate_watch             = $test$plusargs("gate_watch");

// ============================================================================
// Expectations
// ============================================================================

// GATES_OFF: the group is in mode off, so every gate of the group is closed.
// GATES_LOCKED: every port of the mode is up and lossless, so every slot is
// locked and no lock engine is busy.
function automatic void gates_expect(input int g, input int state);
  gate_expect[g] = state;
  gate_since[g] = cycle;
endfunction

function automatic bit gate_quiet(input int g, input bit engine);
  if (scan_en !== 1'b0 || core_rst_n !== 1'b1 || cycle - gate_reset_cycle < GATE_SETTLE_CYCLES
      || cycle - gate_since[g] < GATE_SETTLE_CYCLES)
    return 1'b0;
  if (gate_expect[g] == GATES_OFF)
    return 1'b1;
  return engine && gate_expect[g] == GATES_LOCKED && loss_allowed[g] == 0;
endfunction

function automatic void gate_found(input int g, input bit engine);
  gates_found++;
  if (g >= 0) begin
    group_gates_found[g]++;
    if (engine)
      engine_gates_found[g]++;
  end
endfunction

// Gates open for a reset, and the group mode returns to its reset value
always @(core_rst_n) begin
  gate_reset_cycle = cycle;
  gate_expect = '{GATES_FREE, GATES_FREE};
end

always @(posedge core_clk)
  for (int g = 0; g < 2 && gate_watch; g++)
    if (gate_quiet(g, 1'b0))
      off_cycles++;
    else if (gate_quiet(g, 1'b1))
      locked_cycles++;

// A missing gate would leave the checks idle, so the count is judged
function automatic void gates_report();
  if (!gate_watch)
    return;
  $display("clock gates: %0d watched, %0d and %0d in the groups, %0d and %0d lock engines", gates_found,
           group_gates_found[0], group_gates_found[1], engine_gates_found[0], engine_gates_found[1]);
  $display("clock gates: closed in %0d group cycles of mode off and in %0d of idle lock engines", off_cycles,
           locked_cycles);
  for (int g = 0; g < 2; g++)
    if (group_gates_found[g] == 0 || engine_gates_found[g] == 0)
      bench_error($sformatf("group %0d: no clock gate or no lock-engine gate found to watch", g));
endfunction
