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
  output logic [6:0]  hold_index,
  output logic [63:0] hold_data,
  output logic        tap_valid,
  output logic [39:0] tap_data,
  output logic        tap_wide,
  output logic [12:0] tap_addr
);

  logic [5:0]   fill;
  logic [5:0]   step;
  logic [39:0]  fresh;
  logic [103:0] shifted;
  logic [63:0]  keep_mask;
  logic [103:0] merged;

  logic         wide_step;

  // Slots that never run single-lane ports take eight bits at a time
  assign wide_step = WIDE_INPUT && wide;

  assign fill = count[5:0];
  assign step = wide_step ? 6'd40 : 6'd8;
  assign fresh = wide_step ? in_data : {32'd0, in_data[7:0]};

  // Merge at the fill point
  // The fill is always a multiple of 8, so the shifts below are byte steps.
  assign shifted = {64'd0, fresh} << fill;
  assign keep_mask = ~(64'hFFFF_FFFF_FFFF_FFFF << fill);
  assign merged = shifted | {40'd0, partial & keep_mask};

  assign word_done = in_valid && ({1'b0, fill} + {1'b0, step} >= 7'd64);

  // Stream bit address
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (in_valid) begin
      count <= count + {7'd0, step};
    end
  end

  // Partial word
  always_ff @(posedge clk) begin
    if (word_done) begin
      partial <= {24'd0, merged[103:64]};
    end else if (in_valid) begin
      partial <= merged[63:0];
    end
  end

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
    if (word_done) begin
      hold_data <= merged[63:0];
    end
  end

  // The held word is always the one before the current word
  assign hold_index = count[12:6] - 7'd1;

  // Lock engine tap
  assign tap_valid = in_valid;
  assign tap_data = in_data;
  assign tap_wide = wide_step;
  assign tap_addr = count;

  // A completed word must find the hold register free
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(word_done && hold_full && !take))
        else $error("slot_writer: hold register overrun");
    end
  end

endmodule
