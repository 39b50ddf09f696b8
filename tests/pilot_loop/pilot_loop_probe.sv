`timescale 1ns/1ps

module pilot_loop_probe (
  input logic         clock,
  input logic         reset_n,

  // BIN PORT
  input logic         bin_valid,
  input logic [9:0]   bin_index,
  input logic [1:0]   bin_carrier,

  // PILOT SUMS INTO THE ESTIMATOR
  input logic         pilot_valid,
  input logic [1:0]   pilot_carrier,
  input logic [1:0]   pilot_sequence,
  input logic         pilot_measured,

  // CORRECTIONS INTO THE CARRIER LOOPS
  input logic         correction_valid,
  input logic [1:0]   correction_kind,
  input logic [1:0]   correction_carrier,
  input logic [1:0]   correction_sequence,
  input logic [3:0]   correction_hold,
  input logic [3:0]   apply_valid
);

  localparam int LAST_PILOT = 1016;
  localparam int BOUND = 30;
  localparam int SEARCH = 64;               // cycles a step may take before the set is given up
  localparam logic [1:0] KIND_CPE = 2'd1;

  longint cycle = 0;

  // last pilots seen at the port, per carrier, oldest first
  longint arrival [4][$];

  // pilot sets handed to the estimator, by carrier and burst sequence
  bit     waiting [4][4];
  longint waiting_since [4][4];
  longint expected_write [4];

  int sets = 0;
  int unmeasured = 0;
  int uncorrected = 0;
  int discarded = 0;
  int direct = 0;
  int held = 0;
  int longest_direct = 0;
  int longest_held = 0;

  function automatic void clear();
    for (int c = 0; c < 4; c++) begin
      arrival[c].delete();
      expected_write[c] = -1;
      for (int s = 0; s < 4; s++) begin
        waiting[c][s] = 0;
      end
    end
  endfunction

  initial begin
    clear();
  end

  // Each value below is the one that the design's flops take at this edge, so it was on its wires in
  // the cycle before. A bin at the port in cycle n and a register written at the edge that ends
  // cycle n + 26 count as 27 cycles apart.
  always @(posedge clock) begin
    int c;
    int s;
    int cycles;
    cycle++;
    if (reset_n !== 1'b1) begin
      clear();
    end else begin
      // direct corrections reach the pending increment one edge after the loop takes them
      for (c = 0; c < 4; c++) begin
        if (expected_write[c] == cycle) begin
          expected_write[c] = -1;
          if (apply_valid[c] !== 1'b1) begin
            $error("pilot loop: the CPE correction of carrier %0d did not reach its increment at cycle %0d", c, cycle);
          end
        end
      end

      // last pilot at bin_
      if (bin_valid === 1'b1 && int'(bin_index) == LAST_PILOT) begin
        arrival[bin_carrier].push_back(cycle - 1);
      end

      // pilot sums, one per symbol that ends or is skipped
      if (pilot_valid === 1'b1) begin
        c = int'(pilot_carrier);
        s = int'(pilot_sequence);
        if (arrival[c].size() > 0 && cycle - arrival[c][0] <= SEARCH) begin
          sets++;
          if (pilot_measured === 1'b1) begin
            waiting[c][s] = 1;
            waiting_since[c][s] = arrival[c][0];
          end else begin
            unmeasured++;
          end
          void'(arrival[c].pop_front());
        end
      end

      // CPE corrections, held for burst k+1 or applied at once
      if (correction_valid === 1'b1 && correction_kind == KIND_CPE) begin
        c = int'(correction_carrier);
        s = int'(correction_sequence);
        if (waiting[c][s]) begin
          waiting[c][s] = 0;
          if (correction_hold[c] === 1'b1) begin
            cycles = int'(cycle - waiting_since[c][s]);
            held++;
            if (cycles > longest_held) begin
              longest_held = cycles;
            end
          end else begin
            cycles = int'(cycle + 1 - waiting_since[c][s]);
            expected_write[c] = cycle + 1;
            direct++;
            if (cycles > longest_direct) begin
              longest_direct = cycles;
            end
          end
          if (cycles > BOUND) begin
            $error("pilot loop: carrier %0d took %0d cycles from its last pilot at bin_ (cycle %0d) to the new increment",
                   c, cycles, waiting_since[c][s]);
          end
        end
      end

      // sets whose CPE term the gate or CONTROL left out, and pilots that never reached the sums
      for (c = 0; c < 4; c++) begin
        for (s = 0; s < 4; s++) begin
          if (waiting[c][s] && cycle - waiting_since[c][s] > SEARCH) begin
            waiting[c][s] = 0;
            uncorrected++;
          end
        end
        while (arrival[c].size() > 0 && cycle - arrival[c][0] > SEARCH) begin
          void'(arrival[c].pop_front());
          discarded++;
        end
      end
    end
  end

  final begin
    $display("pilot loop: %0d pilot sets, %0d unmeasured, %0d without a CPE correction, %0d last pilots discarded",
             sets, unmeasured, uncorrected, discarded);
    $display("pilot loop: %0d corrections written to the increment (longest %0d cycles), %0d held for the next burst (longest %0d cycles)",
             direct, longest_direct, held, longest_held);
    if (direct + held > 0) begin
      $display("FIGURE pilot_loop_cycles %0d", (longest_direct > longest_held) ? longest_direct : longest_held);
    end
  end

endmodule

bind quesnel_afc pilot_loop_probe u_pilot_loop_probe (
  .clock               (core_clock),
  .reset_n             (core_rst_n),
  .bin_valid           (bin_valid),
  .bin_index           (bin_index),
  .bin_carrier         (bin_carrier),
  .pilot_valid         (pilot_valid),
  .pilot_carrier       (pilot_carrier),
  .pilot_sequence      (pilot_sequence),
  .pilot_measured      (pilot_measured),
  .correction_valid    (u_estimator.correction_valid),
  .correction_kind     (u_estimator.scale_kind[3]),
  .correction_carrier  (u_estimator.correction_carrier),
  .correction_sequence (u_estimator.correction_sequence),
  .correction_hold     ({u_estimator.gen_carrier[3].hold, u_estimator.gen_carrier[2].hold,
                         u_estimator.gen_carrier[1].hold, u_estimator.gen_carrier[0].hold}),
  .apply_valid         (u_estimator.carrier_apply_valid)
);
