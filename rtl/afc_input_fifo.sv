// One carrier's eight-entry word queue from the converter clock into the core clock.
module afc_input_fifo (
  // WRITE SIDE
  input  logic        clk_adc,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic        write_mark,
  input  logic [47:0] write_data,

  // READ SIDE
  input  logic        clk_core,
  input  logic        read_rst_n,
  input  logic        scan_en,
  output logic        word_valid,
  output logic [47:0] word_data,
  output logic        word_mark,
  output logic        word_gap
);

  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  read_binary_next;
  logic [3:0]  write_gray_sync;
  logic        empty;
  logic [49:0] entry_out;

  // WRITE POINTER
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_binary_next;
  logic [3:0] read_gray_sync;
  logic       full;
  logic       push;
  logic       gap_pending;        // a cycle without a word since the last word queued

  assign full              = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign push              = write_valid & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge clk_adc) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
      gap_pending  <= 1'b1;
    end else begin
      if (push) begin
        write_binary <= write_binary_next;
        write_gray   <= write_binary_next ^ (write_binary_next >> 1);
      end

      // a word lost to a full queue also breaks the stream
      if (push) begin
        gap_pending <= 1'b0;
      end else begin
        gap_pending <= 1'b1;
      end
    end
  end

  afc_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clock    (clk_adc),
    .rst_n    (write_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  // ENTRIES
  logic [49:0] entry [8];

  for (genvar e = 0; e < 8; e++) begin : gen_entry
    logic        entry_clock;
    logic [49:0] held;

    afc_clock_gate u_entry_gate (
      .clock       (clk_adc),
      .enable      ((push & (write_binary[2:0] == 3'(e))) | ~write_rst_n),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      held <= {gap_pending, write_mark, write_data};
    end

    assign entry[e] = held;
  end

  // READ POINTER

  afc_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clock    (clk_core),
    .rst_n    (read_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  assign empty            = read_gray == write_gray_sync;
  assign read_binary_next = read_binary + 4'd1;
  assign entry_out        = entry[read_binary[2:0]];

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      word_valid  <= 1'b0;
    end else begin
      word_valid <= ~empty;
      if (!empty) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  // OUTPUT WORD
  logic output_clock;

  afc_clock_gate u_output_gate (
    .clock       (clk_core),
    .enable      (~empty | ~read_rst_n),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    word_data <= entry_out[47:0];
  end

  always_ff @(posedge output_clock) begin
    if (!read_rst_n) begin
      word_mark <= 1'b0;
      word_gap  <= 1'b0;
    end else begin
      word_mark <= entry_out[48];
      word_gap  <= entry_out[49];
    end
  end

endmodule
