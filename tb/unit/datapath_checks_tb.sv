// ----------------------------------------------------------------------------
// datapath_checks_tb.sv
// Provokes each data path assertion once
// ----------------------------------------------------------------------------

module datapath_checks_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   provoke;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Deskew RAM driven directly
  // ==========================================================================

  logic        read_enable;
  logic [6:0]  read_address;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] read_data;

  deskew_ram ram (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Slot writer that is never emptied
  // ==========================================================================

  logic        writer_valid;
  logic [12:0] count;
  logic [63:0] partial;
  logic        word_done;
  logic        hold_full;
  logic [63:0] hold_data;
  logic        tap_valid;
  logic [39:0] tap_data;
  logic        tap_wide;
  logic [12:0] tap_addr;

  slot_writer writer (
    .clk        (clk),
    .rst        (rst),
    .wide       (1'b1),
    .in_valid   (writer_valid),
    .in_data    (40'h12_3456_789A),
    .take       (1'b0),
    .count      (count),
    .partial    (partial),
    .word_done  (word_done),
    .hold_full  (hold_full),
    .hold_data  (hold_data),
    .tap_valid  (tap_valid),
    .tap_data   (tap_data),
    .tap_wide   (tap_wide),
    .tap_addr   (tap_addr)
  );

  // ==========================================================================
  // Deskew bank with its port grants forced
  // ==========================================================================

  logic [515:0] bank_window;
  logic [23:0]  bank_offset;
  logic [3:0]   bank_avail;
  logic [3:0]   bank_deep;
  logic [3:0]   bank_overflow;
  logic [3:0]   bank_tap_valid;
  logic [159:0] bank_tap_data;
  logic [3:0]   bank_tap_wide;
  logic [51:0]  bank_tap_addr;

  deskew_bank #(.BANK_INDEX(0)) bank (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .mode        (2'd0),
    .in_valid    (4'b0000),
    .in_data     ('0),
    .tap_valid   (bank_tap_valid),
    .tap_data    (bank_tap_data),
    .tap_wide    (bank_tap_wide),
    .tap_addr    (bank_tap_addr),
    .window      (bank_window),
    .offset      (bank_offset),
    .avail       (bank_avail),
    .held        (),
    .deep        (bank_deep),
    .overflow    (bank_overflow),
    .load        (4'b0000),
    .load_addr   ('0),
    .consume     (4'b0000)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // 1: read and write of one macro address, 2: hold register overrun,
  // 3: two writes granted in one bank cycle, 4: two reads granted,
  // 0: legal traffic only
  initial begin
    if (!$value$plusargs("provoke=%d", provoke)) provoke = 0;
    read_enable = 1'b0;
    read_address = '0;
    write_enable = 1'b0;
    write_address = '0;
    write_data = '0;
    writer_valid = 1'b0;

    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Legal: read and write of different addresses
    @(negedge clk);
    read_enable = 1'b1;
    read_address = 7'd5;
    write_enable = 1'b1;
    write_address = 7'd6;
    @(negedge clk);
    read_enable = 1'b0;
    write_enable = 1'b0;

    if (provoke == 1) begin
      @(negedge clk);
      read_enable = 1'b1;
      write_enable = 1'b1;
      read_address = 7'd9;
      write_address = 7'd9;
      @(negedge clk);
      read_enable = 1'b0;
      write_enable = 1'b0;
    end

    // Legal: one word completes, then stays in the hold register
    @(negedge clk);
    writer_valid = 1'b1;
    @(negedge clk);
    @(negedge clk);
    writer_valid = 1'b0;

    if (provoke == 2) begin
      @(negedge clk);
      writer_valid = 1'b1;
      repeat (3) @(negedge clk);
      writer_valid = 1'b0;
    end

    if (provoke == 3) begin
      @(negedge clk);
      force bank.take = 4'b0011;
      @(negedge clk);
      release bank.take;
    end

    if (provoke == 4) begin
      @(negedge clk);
      force bank.read_grant = 4'b1001;
      @(negedge clk);
      release bank.read_grant;
    end

    repeat (3) @(negedge clk);
    $display("CHECKS done, provoke %0d", provoke);
    $finish;
  end

endmodule
