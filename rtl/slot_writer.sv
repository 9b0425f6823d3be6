// ----------------------------------------------------------------------------
// slot_writer.sv
// Packs one slot's bit stream into 64-bit words
// ----------------------------------------------------------------------------

module slot_writer #(
  parameter bit WIDE_INPUT = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        wide,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  input  logic        take,
  output logic [12:0] count,
  output logic [63:0] partial,
  output logic        word_done,
  output logic        hold_full,
  output logic [63:0] hold_data,
  output logic        tap_valid,
  output logic [39:0] tap_data,
  output logic        tap_wide,
  output logic [12:0] tap_addr
);

  // Every step is a whole number of bytes, so the address is kept in bytes
  // and its three low bits are zero.
  logic [9:0]      byte_count;
  logic [2:0]      fill;
  logic            wide_step;
  logic [3:0]      step;

  assign wide_step = WIDE_INPUT && wide;
  assign fill      = byte_count[2:0];
  assign step      = wide_step ? 4'd5 : 4'd1;
  assign count     = {byte_count, 3'b000};
  assign word_done = in_valid && ({1'b0, fill} + step >= 4'd8);

  // Byte lanes of the word
  // Byte k takes input byte (k - fill) mod 8 when that byte exists. Bytes
  // above the fill point keep stale data, which no reader uses.
  logic [63:0]     fresh;
  logic [7:0][7:0] placed;
  logic [7:0]      written;

  assign fresh = {24'd0, in_data};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] source;
      source = 3'(k) - fill;
      if (WIDE_INPUT) begin
        placed[k] = fresh[8*source +: 8];
        written[k] = in_valid && ({1'b0, source} < step);
      end else begin
        placed[k] = in_data[7:0];
        written[k] = in_valid && (source == 3'd0);
      end
    end
  end

  // Stream address in bytes
  always_ff @(posedge clk) begin
    if (rst) begin
      byte_count <= '0;
    end else if (in_valid) begin
      byte_count <= byte_count + 10'(step);
    end
  end

  // Partial word, with the carry of a completed word in its low bytes
  // Byte 7 is written only as the last byte of a word, which goes to the
  // hold register, so the partial word's byte 7 is always zero.
  logic [6:0][7:0] live;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 7; k++) begin
      if (written[k]) begin
        live[k] <= placed[k];
      end
    end
  end

  assign partial = {8'd0, live};

  // Hold register
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_full <= 1'b0;
    end else if (word_done) begin
      hold_full <= 1'b1;
    end else if (take) begin
      hold_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (word_done) begin
        hold_data[8*k +: 8] <= (3'(k) >= fill) ? placed[k] : partial[8*k +: 8];
      end
    end
  end

  // The held word is always the one before the current word

  // Lock engine tap
  assign tap_valid = in_valid;
  assign tap_data  = in_data;
  assign tap_wide  = wide_step;
  assign tap_addr  = count;

  // A completed word must find the hold register free
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(word_done && hold_full && !take))
        else $error("slot_writer: hold register overrun");
    end
  end

endmodule
