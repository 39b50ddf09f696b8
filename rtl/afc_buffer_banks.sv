// Sixteen buffer banks with their input registers, bank arbitration and the read mux.
module afc_buffer_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // READ ISSUE
  input  logic         issue_read,
  input  logic [1:0]   issue_carrier,
  input  logic [9:0]   issue_address,
  input  logic [1:0]   issue_sequence,
  input  logic         issue_first,
  input  logic         issue_last,
  input  logic         issue_send,
  input  logic         issue_mark,
  input  logic         issue_present,
  input  logic         issue_fill,

  // WRITE REQUESTS
  input  logic [3:0]   write_request,
  input  logic [39:0]  write_address,
  input  logic [191:0] write_data,
  output logic [3:0]   write_grant,

  // READ REGISTER
  output logic         read_valid,
  output logic [47:0]  read_data,
  output logic [1:0]   read_carrier,
  output logic [1:0]   read_sequence,
  output logic         read_first,
  output logic         read_last,
  output logic         read_send,
  output logic         read_mark,
  output logic         read_present,
  output logic         read_fill
);

  // BANK ARBITRATION
  // A read and a write of the same bank in one cycle: the read wins and the write waits a cycle.
  logic [3:0] read_hit [4];
  logic [3:0] write_hit [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        read_hit[c][b] = issue_read & (issue_carrier == 2'(c)) & (issue_address[1:0] == 2'(b));
      end
      write_grant[c] = write_request[c] & ~read_hit[c][write_address[10*c +: 2]];
      for (int b = 0; b < 4; b++) begin
        write_hit[c][b] = write_grant[c] & (write_address[10*c +: 2] == 2'(b));
      end
    end
  end

  // BANK INPUT REGISTERS
  logic [3:0] bank_enable [4];
  logic [3:0] bank_write [4];
  logic [7:0] bank_address [4][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        bank_enable[c] <= '0;
        bank_write[c]  <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        bank_enable[c] <= read_hit[c] | write_hit[c];
        bank_write[c]  <= write_hit[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        if (read_hit[c][b]) begin
          bank_address[c][b] <= issue_address[9:2];
        end else if (write_hit[c][b]) begin
          bank_address[c][b] <= write_address[10*c+2 +: 8];
        end
      end
    end
  end

  // write data, one register per carrier
  logic [47:0] bank_data [4];
  logic [3:0]  data_clock;

  for (genvar c = 0; c < 4; c++) begin : gen_data
    afc_clock_gate u_data_gate (
      .clock       (clk),
      .enable      (write_grant[c] | ~rst_n),
      .test_enable (scan_en),
      .gated_clock (data_clock[c])
    );

    logic [47:0] held_data;

    always_ff @(posedge data_clock[c]) begin
      held_data <= write_data[48*c +: 48];
    end

    assign bank_data[c] = held_data;
  end

  // BANKS
  logic [63:0] bank_read [4][4];

  afc_sram_256x64 u_bank_c0_b0 (.clock(clk), .test_mode(test_mode), .enable(bank_enable[0][0]), .write(bank_write[0][0]), .address(bank_address[0][0]), .write_data({16'd0, bank_data[0]}), .read_data(bank_read[0][0]));
  afc_sram_256x64 u_bank_c0_b1 (.clock(clk), .test_mode(test_mode), .enable(bank_enable[0][1]), .write(bank_write[0][1]), .address(bank_address[0][1]), .write_data({16'd0, bank_data[0]}), .read_data(bank_read[0][1]));
  afc_sram_256x64 u_bank_c0_b2 (.clock(clk), .test_mode(test_mode), .enable(bank_enable[0][2]), .write(bank_write[0][2]), .address(bank_address[0][2]), .write_data({16'd0, bank_data[0]}), .read_data(bank_read[0][2]));
  afc_sram_256x64 u_bank_c0_b3 (.clock(clk), .test_mode(test_mode), .enable(bank_enable[0][3]), .write(bank_write[0][3]), .address(bank_address[0][3]), .write_data({16'd0, bank_data[0]}), .read_data(bank_read[0][3]));
  afc_sram_256x64 u_bank_c1_b0 (.clock(clk), .test_mode(test_mode), .enable(bank_enable[1][0]), .write(bank_write[1][0]), .address(bank_address[1][0]), .write_data({16'd0, bank_data[1]}), .read_data(bank_read[1][0]));
  afc_sram_256x64 u_bank_c1_b1 (.clock(clk), .test_mode(test_mode), .enable(bank_enable[1][1]), .write(bank_write[1][1]), .address(bank_address[1][1]), .write_data({16'd0, bank_data[1]}), .read_data(bank_read[1][1]));
  afc_sram_256x64 u_bank_c1_b2 (.clock(clk), .test_mode(test_mode), .enable(bank_enable[1][2]), .write(bank_write[1][2]), .address(bank_address[1][2]), .write_data({16'd0, bank_data[1]}), .read_data(bank_read[1][2]));
  afc_sram_256x64 u_bank_c1_b3 (.clock(clk), .test_mode(test_mode), .enable(bank_enable[1][3]), .write(bank_write[1][3]), .address(bank_address[1][3]), .write_data({16'd0, bank_data[1]}), .read_data(bank_read[1][3]));
  afc_sram_256x64 u_bank_c2_b0 (.clock(clk), .test_mode(test_mode), .enable(bank_enable[2][0]), .write(bank_write[2][0]), .address(bank_address[2][0]), .write_data({16'd0, bank_data[2]}), .read_data(bank_read[2][0]));
  afc_sram_256x64 u_bank_c2_b1 (.clock(clk), .test_mode(test_mode), .enable(bank_enable[2][1]), .write(bank_write[2][1]), .address(bank_address[2][1]), .write_data({16'd0, bank_data[2]}), .read_data(bank_read[2][1]));
  afc_sram_256x64 u_bank_c2_b2 (.clock(clk), .test_mode(test_mode), .enable(bank_enable[2][2]), .write(bank_write[2][2]), .address(bank_address[2][2]), .write_data({16'd0, bank_data[2]}), .read_data(bank_read[2][2]));
  afc_sram_256x64 u_bank_c2_b3 (.clock(clk), .test_mode(test_mode), .enable(bank_enable[2][3]), .write(bank_write[2][3]), .address(bank_address[2][3]), .write_data({16'd0, bank_data[2]}), .read_data(bank_read[2][3]));
  afc_sram_256x64 u_bank_c3_b0 (.clock(clk), .test_mode(test_mode), .enable(bank_enable[3][0]), .write(bank_write[3][0]), .address(bank_address[3][0]), .write_data({16'd0, bank_data[3]}), .read_data(bank_read[3][0]));
  afc_sram_256x64 u_bank_c3_b1 (.clock(clk), .test_mode(test_mode), .enable(bank_enable[3][1]), .write(bank_write[3][1]), .address(bank_address[3][1]), .write_data({16'd0, bank_data[3]}), .read_data(bank_read[3][1]));
  afc_sram_256x64 u_bank_c3_b2 (.clock(clk), .test_mode(test_mode), .enable(bank_enable[3][2]), .write(bank_write[3][2]), .address(bank_address[3][2]), .write_data({16'd0, bank_data[3]}), .read_data(bank_read[3][2]));
  afc_sram_256x64 u_bank_c3_b3 (.clock(clk), .test_mode(test_mode), .enable(bank_enable[3][3]), .write(bank_write[3][3]), .address(bank_address[3][3]), .write_data({16'd0, bank_data[3]}), .read_data(bank_read[3][3]));

  // B0 DESCRIPTOR
  logic       stage0_valid;
  logic [1:0] stage0_carrier;
  logic [1:0] stage0_bank;
  logic [1:0] stage0_sequence;
  logic       stage0_first;
  logic       stage0_last;
  logic       stage0_send;
  logic       stage0_mark;
  logic       stage0_present;
  logic       stage0_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    stage0_carrier  <= issue_carrier;
    stage0_bank     <= issue_address[1:0];
    stage0_sequence <= issue_sequence;
    stage0_first    <= issue_first;
    stage0_last     <= issue_last;
    stage0_send     <= issue_send;
    stage0_mark     <= issue_mark;
    stage0_present  <= issue_present;
    stage0_fill     <= issue_fill;
  end

  // B1 DESCRIPTOR AND MUX SELECTS
  // The carrier select is kept once per bank column so that each copy drives one column.
  logic       stage1_valid;
  logic [3:0] column_select [4];       // [bank][carrier]
  logic [3:0] bank_select;             // zero for a word that is not present
  logic [1:0] stage1_carrier;
  logic [1:0] stage1_sequence;
  logic       stage1_first;
  logic       stage1_last;
  logic       stage1_send;
  logic       stage1_mark;
  logic       stage1_present;
  logic       stage1_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      bank_select  <= '0;
      for (int b = 0; b < 4; b++) begin
        column_select[b] <= '0;
      end
    end else begin
      stage1_valid <= stage0_valid;
      for (int b = 0; b < 4; b++) begin
        bank_select[b] <= stage0_valid & stage0_present & (stage0_bank == 2'(b));
        for (int c = 0; c < 4; c++) begin
          column_select[b][c] <= stage0_valid & (stage0_carrier == 2'(c));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stage1_carrier  <= stage0_carrier;
    stage1_sequence <= stage0_sequence;
    stage1_first    <= stage0_first;
    stage1_last     <= stage0_last;
    stage1_send     <= stage0_send;
    stage1_mark     <= stage0_mark;
    stage1_present  <= stage0_present;
    stage1_fill     <= stage0_fill;
  end

  // READ MUX
  logic [47:0] column_data [4];
  logic [47:0] mux_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      column_data[b] = '0;
      for (int c = 0; c < 4; c++) begin
        column_data[b] = column_data[b] | ({48{column_select[b][c]}} & bank_read[c][b][47:0]);
      end
    end
    mux_data = '0;
    for (int b = 0; b < 4; b++) begin
      mux_data = mux_data | ({48{bank_select[b]}} & column_data[b]);
    end
  end

  // READ REGISTER
  logic read_clock;

  afc_clock_gate u_read_gate (
    .clock       (clk),
    .enable      (stage1_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= mux_data;
  end

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      read_carrier  <= '0;
      read_sequence <= '0;
      read_first    <= 1'b0;
      read_last     <= 1'b0;
      read_send     <= 1'b0;
      read_mark     <= 1'b0;
      read_present  <= 1'b0;
      read_fill     <= 1'b0;
    end else begin
      read_carrier  <= stage1_carrier;
      read_sequence <= stage1_sequence;
      read_first    <= stage1_first;
      read_last     <= stage1_last;
      read_send     <= stage1_send;
      read_mark     <= stage1_mark;
      read_present  <= stage1_present;
      read_fill     <= stage1_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= stage1_valid;
    end
  end

endmodule
