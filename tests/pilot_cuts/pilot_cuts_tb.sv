`timescale 1ns/1ps

module pilot_cuts_tb;

  localparam int LATENCY = 10;           // bin at bin_ to its result on pilot_valid
  localparam int START_RESET = 4;

  typedef struct {
    int          cycle;
    logic [1:0]  carrier;
    logic [1:0]  burst;
    logic        measured;
    logic [23:0] cpe_real;
    logic [23:0] cpe_imag;
    logic [23:0] drift_real;
    logic [23:0] drift_imag;
    string       cause;
  } result_t;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bin_valid = 1'b0;
  logic [9:0]  bin_index = '0;
  logic [1:0]  bin_carrier = '0;
  logic [63:0] bin_data = '0;
  logic        rotated_valid = 1'b0;
  logic        rotated_mark = 1'b0;
  logic [1:0]  rotated_carrier = '0;
  logic [1:0]  rotated_sequence = '0;
  logic        rotated_fill = 1'b0;
  logic [3:0]  smoothing_shift = 4'd3;
  logic        pilot_valid;
  logic [1:0]  pilot_carrier;
  logic [1:0]  pilot_sequence;
  logic        pilot_measured;
  logic [23:0] pilot_cpe_real;
  logic [23:0] pilot_cpe_imag;
  logic [23:0] pilot_drift_real;
  logic [23:0] pilot_drift_imag;

  afc_pilot dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .bin_valid        (bin_valid),
    .bin_index        (bin_index),
    .bin_carrier      (bin_carrier),
    .bin_data         (bin_data),
    .rotated_valid    (rotated_valid),
    .rotated_mark     (rotated_mark),
    .rotated_carrier  (rotated_carrier),
    .rotated_sequence (rotated_sequence),
    .rotated_fill     (rotated_fill),
    .smoothing_shift  (smoothing_shift),
    .pilot_valid      (pilot_valid),
    .pilot_carrier    (pilot_carrier),
    .pilot_sequence   (pilot_sequence),
    .pilot_measured   (pilot_measured),
    .pilot_cpe_real   (pilot_cpe_real),
    .pilot_cpe_imag   (pilot_cpe_imag),
    .pilot_drift_real (pilot_drift_real),
    .pilot_drift_imag (pilot_drift_imag)
  );

  always #0.5 clk = ~clk;

  result_t expected [$];
  int      taken;

  // EXPECTED RESULTS
  function automatic string read_expected(string path);
    int      file;
    int      count;
    result_t entry;
    expected.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      return $sformatf("cycle 0, field file, expected %s, found none", path);
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %h %h %h %h %h %h %h %s\n", entry.cycle, entry.carrier, entry.burst,
                      entry.measured, entry.cpe_real, entry.cpe_imag, entry.drift_real, entry.drift_imag,
                      entry.cause);
      if (count == 9) begin
        expected.push_back(entry);
      end else if (count > 0) begin
        $fclose(file);
        return $sformatf("cycle 0, field file, expected 9 fields in line %0d of %s, found %0d",
                         expected.size() + 1, path, count);
      end
    end
    $fclose(file);
    return "";
  endfunction

  // OUTPUT CHECK
  // Called before the inputs of a cycle are applied, so pilot_ shows that cycle's values.
  function automatic string mismatch(string field, int cycle, logic [23:0] wanted, logic [23:0] found);
    return $sformatf("cycle %0d, field %s, expected %0h, found %0h (result %0d of %0d, %s)", cycle, field,
                     wanted, found, taken + 1, expected.size(), expected[taken].cause);
  endfunction

  function automatic string check_output(int cycle);
    result_t want;
    if (pilot_valid === 1'b0) begin
      if (taken < expected.size() && cycle == expected[taken].cycle + LATENCY) begin
        return mismatch("pilot_valid", cycle, 1, 0);
      end
      return "";
    end
    if (pilot_valid !== 1'b1) begin
      return $sformatf("cycle %0d, field pilot_valid, expected 0 or 1, found %b", cycle, pilot_valid);
    end
    if (taken >= expected.size()) begin
      return $sformatf("cycle %0d, field pilot_valid, expected no more results, found carrier %0d sequence %0d",
                       cycle, pilot_carrier, pilot_sequence);
    end
    want = expected[taken];
    if (pilot_carrier !== want.carrier) return mismatch("carrier", cycle, want.carrier, pilot_carrier);
    if (pilot_sequence !== want.burst) return mismatch("sequence", cycle, want.burst, pilot_sequence);
    if (pilot_measured !== want.measured) return mismatch("measured", cycle, want.measured, pilot_measured);
    if (want.measured) begin
      if (pilot_cpe_real !== want.cpe_real) return mismatch("cpe_real", cycle, want.cpe_real, pilot_cpe_real);
      if (pilot_cpe_imag !== want.cpe_imag) return mismatch("cpe_imag", cycle, want.cpe_imag, pilot_cpe_imag);
      if (pilot_drift_real !== want.drift_real) return mismatch("drift_real", cycle, want.drift_real, pilot_drift_real);
      if (pilot_drift_imag !== want.drift_imag) return mismatch("drift_imag", cycle, want.drift_imag, pilot_drift_imag);
    end
    if (cycle != want.cycle + LATENCY) begin
      return $sformatf("cycle %0d, field cycle, expected %0d, found %0d (result %0d of %0d, %s)", cycle,
                       want.cycle + LATENCY, cycle, taken + 1, expected.size(), want.cause);
    end
    taken++;
    return "";
  endfunction

  // ONE CASE
  task automatic run_case(input string directory, input string name, output string failure);
    int   file;
    int   count;
    int   cycle;
    logic running, push, push_fill, valid, held;
    logic [1:0]  push_carrier, push_sequence, carrier;
    logic [9:0]  index;
    logic [31:0] data;
    logic [3:0]  shift;

    failure = read_expected({directory, "/", name, ".expect"});
    if (failure != "") return;
    file = $fopen({directory, "/", name, ".stim"}, "r");
    if (file == 0) begin
      failure = $sformatf("cycle 0, field file, expected %s/%s.stim, found none", directory, name);
      return;
    end

    // a reset of its own, so that nothing of the case before reaches this one
    repeat (START_RESET) begin
      @(negedge clk);
      rst_n = 1'b0;
      bin_valid = 1'b0;
      rotated_valid = 1'b0;
      rotated_mark = 1'b0;
    end

    taken = 0;
    cycle = 0;
    while (failure == "") begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n", running, push, push_carrier, push_sequence,
                      push_fill, valid, index, carrier, data, shift, held);
      if (count != 11) begin
        if (count > 0) failure = $sformatf("cycle %0d, field file, expected 11 fields, found %0d", cycle, count);
        break;
      end
      @(negedge clk);
      failure = check_output(cycle);
      if (failure == "" && held && dut.held_valid !== 1'b1) begin
        failure = $sformatf("cycle %0d, field held_valid, expected 1, found %b", cycle, dut.held_valid);
      end
      rst_n = running;
      rotated_valid = push;
      rotated_mark = push;
      rotated_carrier = push_carrier;
      rotated_sequence = push_sequence;
      rotated_fill = push_fill;
      bin_valid = valid;
      bin_index = index;
      bin_carrier = carrier;
      bin_data = {~data, data};
      smoothing_shift = shift;
      cycle++;
    end
    $fclose(file);

    if (failure == "" && taken != expected.size()) begin
      failure = $sformatf("cycle %0d, field results, expected %0d, found %0d (next %s, from cycle %0d)", cycle,
                          expected.size(), taken, expected[taken].cause, expected[taken].cycle);
    end
  endtask

  // TEST
  initial begin
    string directory;
    string name;
    string failure;
    int    list;
    int    cases;
    int    failed;

    cases = 0;
    failed = 0;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "FAIL pilot-cuts: no +vectors= folder given");
    end
    list = $fopen({directory, "/cases.txt"}, "r");
    if (list == 0) begin
      $fatal(1, "FAIL pilot-cuts: no case list %s/cases.txt", directory);
    end
    while ($fscanf(list, "%s\n", name) == 1) begin
      run_case(directory, name, failure);
      cases++;
      if (failure == "") begin
        $display("PASS pilot-cuts %s: %0d results", name, taken);
      end else begin
        failed++;
        $display("FAIL pilot-cuts %s: %s", name, failure);
      end
    end
    $fclose(list);

    if (cases == 0) begin
      $fatal(1, "FAIL pilot-cuts: no cases in %s/cases.txt", directory);
    end
    $display("pilot-cuts: %0d cases, %0d failed", cases, failed);
    if (failed > 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
