// Skid buffer, credit counter and east port registers toward the FFT.
module afc_fft_port (
  input  logic        clk,
  input  logic        rst_n,

  // ISSUE CREDITS
  input  logic        issue_send,
  output logic        issue_allow,

  // ROTATED WORDS IN
  input  logic        rotated_valid,
  input  logic [47:0] rotated_data,
  input  logic [1:0]  rotated_carrier,
  input  logic        rotated_send,
  input  logic        rotated_mark,

  // EAST PORT
  output logic [47:0] fft_data,
  output logic [1:0]  fft_carrier,
  output logic        fft_start,
  output logic        fft_valid,
  input  logic        fft_ready
);

  localparam int DEPTH = 16;
  localparam int ENTRY_BITS = 51;
  localparam logic [4:0] CREDITS = 5'd16;

  // READY PORT REGISTER
  logic ready_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_port <= 1'b0;
    end else begin
      ready_port <= fft_ready;
    end
  end

  // TRANSFER CONDITIONS
  // The port register holds a word until a cycle that follows fft_ready high, and fft_valid
  // shows it only in such a cycle, so every word presented is a transfer.
  logic                  word_present;
  logic                  arriving;
  logic                  leaving;
  logic                  advance;
  logic [ENTRY_BITS-1:0] arriving_entry;

  assign arriving = rotated_valid & rotated_send;
  assign leaving = word_present & ready_port;
  assign advance = !word_present | ready_port;
  assign arriving_entry = {rotated_mark, rotated_carrier, rotated_data};

  // SKID BUFFER
  logic [ENTRY_BITS-1:0] skid_entry [DEPTH];
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [4:0]            skid_count;
  logic                  skid_empty;
  logic                  push;
  logic                  pop;
  logic                  bypass;

  assign skid_empty = (skid_count == 5'd0);
  assign pop = advance & !skid_empty;
  assign bypass = advance & skid_empty & arriving;
  assign push = arriving & !bypass;

  always_ff @(posedge clk) begin
    if (push) begin
      skid_entry[write_pointer] <= arriving_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      skid_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      skid_count <= skid_count + 5'(push) - 5'(pop);
    end
  end

  // EAST PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_present <= 1'b0;
      fft_start <= 1'b0;
      fft_carrier <= '0;
      fft_data <= '0;
    end else if (pop) begin
      word_present <= 1'b1;
      {fft_start, fft_carrier, fft_data} <= skid_entry[read_pointer];
    end else if (bypass) begin
      word_present <= 1'b1;
      {fft_start, fft_carrier, fft_data} <= arriving_entry;
    end else if (advance) begin
      word_present <= 1'b0;
    end
  end

  assign fft_valid = word_present & ready_port;

  // CREDITS
  // Every word issued at the buffer holds a credit until it leaves the port, so the skid buffer never overflows.
  logic [4:0] credits;
  logic [4:0] credits_next;

  assign credits_next = credits - 5'(issue_send) + 5'(leaving);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
      issue_allow <= 1'b0;
    end else begin
      credits <= credits_next;
      issue_allow <= (credits_next != 5'd0);
    end
  end

endmodule
