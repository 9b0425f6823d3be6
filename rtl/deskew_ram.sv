// ----------------------------------------------------------------------------
// deskew_ram.sv
// Deskew macro with clock gates and read capture
// ----------------------------------------------------------------------------

module deskew_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        read_clk;
  logic        write_clk;
  logic        read_pending;
  logic [63:0] macro_data;

  // Port clocks, open only in access cycles
  clock_gate read_gate (
    .clk         (clk),
    .enable      (read_enable | rst),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate write_gate (
    .clk         (clk),
    .enable      (write_enable | rst),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // Capture next to the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

  // The macro leaves a read and a write of one word in one cycle undefined
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_enable && write_enable && read_address == write_address))
        else $error("deskew_ram: read and write of address %0d in one cycle", read_address);
    end
  end

endmodule
