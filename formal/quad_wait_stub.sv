// ----------------------------------------------------------------------------
// quad_wait_stub.sv
// Port list of the model for the property pass
// ----------------------------------------------------------------------------

// The RTL is read in a pass of its own that drops its immediate assertions,
// because the reader cannot build one of their system functions. This
// declaration lets the property pass compile before the two are linked.
(* blackbox *)
module quad_wait_model (
  input  logic             clk,
  input  logic [3:0]       lane_valid,
  input  logic [3:0]       lock_pulse,
  input  logic [51:0]      lock_offset,
  input  logic [3:0]       drop_request,
  output logic             rst,
  output logic [3:0]       port_locked,
  output logic [3:0]       requested,
  output logic [3:0]       granted,
  output logic [3:0][2:0]  head_age,
  output logic [3:0]       live,
  output logic [3:0]       complete,
  output logic [3:0][12:0] fill,
  output logic [3:0]       moved,
  output logic [3:0]       loaded,
  output logic [3:0][12:0] stream_count,
  output logic [3:0][1:0]  counted
);
endmodule
