`timescale 1ns/1ps

module regs_file_tb;

  localparam int COUNT_LIMIT = 255;
  localparam logic [31:0] ID_VALUE = 32'h0AFC0005;
  localparam logic [31:0] CONTROL_RESET = 32'h0;
  localparam string FIELD_NAME [4] = '{"early-mark", "excess-word", "gap", "drop"};

  // DESIGN PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         access_valid = 1'b0;
  logic         access_write = 1'b0;
  logic [11:0]  access_addr = '0;
  logic [31:0]  access_wdata = '0;
  logic [31:0]  access_rdata;
  logic [2:0]   loop_enable;
  logic [7:0]   prefix_gain;
  logic [7:0]   pilot_gain;
  logic [7:0]   rate_gain;
  logic [3:0]   smoothing_shift;
  logic         increment_write;
  logic [1:0]   increment_write_carrier;
  logic [31:0]  increment_write_value;
  logic         rate_write;
  logic [23:0]  rate_write_value;
  logic [127:0] increment = '0;
  logic [23:0]  rate_word = '0;
  logic         angle_valid = 1'b0;
  logic [1:0]   angle_kind = '0;
  logic [1:0]   angle_carrier = '0;
  logic [15:0]  angle_value = '0;
  logic         prefix_valid = 1'b0;
  logic [1:0]   prefix_carrier = '0;
  logic         prefix_found = 1'b0;
  logic [4:0]   prefix_offset = '0;
  logic         increment_load = 1'b0;
  logic [1:0]   increment_load_carrier = '0;
  logic [3:0]   event_symbol = '0;
  logic [3:0]   event_early = '0;
  logic [3:0]   event_excess = '0;
  logic [3:0]   event_gap = '0;
  logic [3:0]   event_drop = '0;

  afc_regs_file dut (.*);

  always #0.5 clk = ~clk;

  // REFERENCE COUNTS
  int expected [4][4];     // carrier, field (early, excess, gap, drop)
  int checks = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("FAIL regs-file unit: %s", message);
    end
  endfunction

  function automatic logic [11:0] errors_address(int c);
    return 12'(32'h110 + 32 * c);
  endfunction

  function automatic logic [31:0] expected_word(int c);
    return {8'(expected[c][3]), 8'(expected[c][2]), 8'(expected[c][1]), 8'(expected[c][0])};
  endfunction

  // One clk cycle. Inputs change on the falling edge, so the file samples them on the next rising
  // edge. events[f] holds field f's event bits, one a carrier. A write to ERRORS in the same cycle
  // takes a field's count whatever its event does.
  task automatic cycle(input bit valid, input bit write, input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] events [4]);
    int write_carrier;
    @(negedge clk);
    access_valid = valid;
    access_write = write;
    access_addr = address;
    access_wdata = data;
    event_early = events[0];
    event_excess = events[1];
    event_gap = events[2];
    event_drop = events[3];
    write_carrier = -1;
    for (int c = 0; c < 4; c++) begin
      if (valid && write && address == errors_address(c)) begin
        write_carrier = c;
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < 4; f++) begin
        if (c == write_carrier && data[8 * f +: 8] != 8'd0) begin
          expected[c][f] = 0;
        end else if (events[f][c] && expected[c][f] < COUNT_LIMIT) begin
          expected[c][f]++;
        end
      end
    end
  endtask

  task automatic idle();
    logic [3:0] none [4];
    none = '{4'h0, 4'h0, 4'h0, 4'h0};
    cycle(0, 0, '0, '0, none);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    logic [3:0] none [4];
    none = '{4'h0, 4'h0, 4'h0, 4'h0};
    cycle(1, 0, address, '0, none);
    idle();
    value = access_rdata;
  endtask

  task automatic check_all(input string what);
    logic [31:0] value;
    for (int c = 0; c < 4; c++) begin
      read(errors_address(c), value);
      checks++;
      if (value !== expected_word(c)) begin
        fail($sformatf("%s: carrier %0d ERRORS reads %h, expected %h", what, c, value, expected_word(c)));
      end
    end
  endtask

  // events on every field of every carrier, n cycles
  task automatic count_all(int n);
    logic [3:0] every [4];
    every = '{4'hF, 4'hF, 4'hF, 4'hF};
    repeat (n) cycle(0, 0, '0, '0, every);
  endtask

  // the write to ERRORS c clears field f while every field of every carrier has an event
  task automatic clear_with_events(int c, int f, logic [7:0] byte_value, input string what);
    logic [3:0]  every [4];
    logic [3:0]  alone [4];
    logic [31:0] value;
    every = '{4'hF, 4'hF, 4'hF, 4'hF};
    cycle(1, 1, errors_address(c), 32'(byte_value) << (8 * f), every);
    idle();
    read(errors_address(c), value);
    checks++;
    if (value[8 * f +: 8] !== 8'd0) begin
      fail($sformatf("%s: carrier %0d %s count is %0d after a clear and an event in one cycle, expected 0", what, c,
                     FIELD_NAME[f], value[8 * f +: 8]));
    end
    check_all(what);

    // the next event counts from zero
    alone = '{4'h0, 4'h0, 4'h0, 4'h0};
    alone[f][c] = 1'b1;
    cycle(0, 0, '0, '0, alone);
    check_all({what, ", then one event"});
  endtask

  // TEST
  initial begin
    logic [31:0] value;
    logic [3:0]  load [4];
    logic [3:0]  every [4];

    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < 4; f++) begin
        expected[c][f] = 0;
      end
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle();

    read(12'h000, value);
    checks++;
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    end
    read(12'h004, value);
    checks++;
    if (value !== CONTROL_RESET || loop_enable !== CONTROL_RESET[2:0]) begin
      fail($sformatf("CONTROL reads %h with loop_enable %b after reset, expected %h", value, loop_enable,
                     CONTROL_RESET));
    end
    check_all("after reset");

    // distinct counts, 1 + f + 4c
    for (int n = 0; n < 16; n++) begin
      for (int f = 0; f < 4; f++) begin
        for (int c = 0; c < 4; c++) begin
          load[f][c] = (n < 1 + f + 4 * c);
        end
      end
      cycle(0, 0, '0, '0, load);
    end
    check_all("loaded");

    // each field alone, counts below the limit
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < 4; f++) begin
        clear_with_events(c, f, 8'h01 << ((c + 3 * f) % 8), $sformatf("clear of carrier %0d field %0d", c, f));
      end
    end

    // a write of 0 clears nothing, and one of all ones clears all four, each with an event
    every = '{4'hF, 4'hF, 4'hF, 4'hF};
    for (int c = 0; c < 4; c++) begin
      cycle(1, 1, errors_address(c), 32'h0, every);
      check_all($sformatf("write of 0 to carrier %0d", c));
      cycle(1, 1, errors_address(c), 32'hFFFF_FFFF, every);
      idle();
      read(errors_address(c), value);
      checks++;
      if (value !== 32'h0) begin
        fail($sformatf("carrier %0d ERRORS reads %h after a clear of all four with their events, expected 0", c, value));
      end
      check_all($sformatf("clear of all four on carrier %0d", c));
    end

    // saturated counts, each field alone
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < 4; f++) begin
        count_all(COUNT_LIMIT + 4);
        check_all("saturated");
        clear_with_events(c, f, 8'hFF, $sformatf("clear of saturated carrier %0d field %0d", c, f));
      end
    end

    $display("regs-file unit: %0d checks, %0d failed", checks, errors);
    if (errors > 0) begin
      $fatal(1);
    end
    $display("PASS regs-file unit: a clear wins over an event in its cycle on every field and carrier, saturated too");
    $finish;
  end

endmodule
