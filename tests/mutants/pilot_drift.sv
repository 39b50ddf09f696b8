module pilot_drift (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        test_mode,
  input logic        bin_valid,
  input logic [9:0]  bin_index,
  input logic [1:0]  bin_carrier,
  input logic [63:0] bin_data,
  input logic        rotated_valid,
  input logic        rotated_mark,
  input logic [1:0]  rotated_carrier,
  input logic [1:0]  rotated_sequence,
  input logic        rotated_fill,
  input logic [3:0]  smoothing_shift
);

  afc_pilot gold (.clk, .rst_n, .scan_en, .test_mode, .bin_valid, .bin_index, .bin_carrier, .bin_data, .rotated_valid,
    .rotated_mark, .rotated_carrier, .rotated_sequence, .rotated_fill, .smoothing_shift, .pilot_valid (),
    .pilot_carrier (), .pilot_sequence (), .pilot_measured (), .pilot_cpe_real (), .pilot_cpe_imag (),
    .pilot_drift_real (), .pilot_drift_imag ());

  // MUTANT DRIFT SUM
  // The gate of the mutant's drift sum does not open in reset. The sum feeds only itself and the
  // output drift registers, so the mutant shares every other register with gold.
  logic signed [23:0] drift_real;
  logic signed [23:0] drift_imag;
  logic [23:0]        pilot_drift_real;
  logic [23:0]        pilot_drift_imag;

  always_ff @(posedge clk) if ((gold.term_valid & (!gold.term_wrap | gold.term_first)) | scan_en) begin
    if (!rst_n || gold.term_first) begin
      drift_real <= 24'sd0;
      drift_imag <= 24'sd0;
    end else if (!gold.term_skip) begin
      drift_real <= drift_real + 24'(gold.term_real);
      drift_imag <= drift_imag + 24'(gold.term_imag);
    end
  end

  always_ff @(posedge clk) if ((gold.output_load | !rst_n) | scan_en) begin
    if (!rst_n) begin
      pilot_drift_real <= 24'd0;
      pilot_drift_imag <= 24'd0;
    end else begin
      pilot_drift_real <= drift_real + 24'(gold.term_real);
      pilot_drift_imag <= drift_imag + 24'(gold.term_imag);
    end
  end

  // CLAIM
  // A measured result carries the same drift sum in both.
  always_comb assert (!(gold.pilot_valid && gold.pilot_measured)
                      || {pilot_drift_real, pilot_drift_imag} == {gold.pilot_drift_real, gold.pilot_drift_imag});

  // INVARIANTS
  // While the sums differ, the earliest pilot in flight is the first pilot of a symbol, which clears
  // both sums at least two cycles before its symbol's measured result is loaded.
  logic       sums_differ;
  logic [7:1] first_at;                  // lookup, read, product, correlation, smoothed, drift, term
  logic [7:1] first_ahead;

  assign sums_differ = {drift_real, drift_imag} != {gold.drift_real, gold.drift_imag};
  assign first_at = {gold.term_valid & gold.term_first, gold.drift_valid & gold.drift_first,
                     gold.smoothed_valid & gold.smoothed_first, gold.correlation_valid & gold.correlation_first,
                     gold.product_valid & gold.product_first, gold.read_valid & gold.read_first,
                     gold.lookup_valid & gold.lookup_first};

  always_comb begin
    for (int k = 1; k <= 7; k++) begin
      first_ahead[k] = 1'b0;
      for (int j = k; j <= 7; j++) begin
        first_ahead[k] = first_ahead[k] | first_at[j];
      end
    end
  end

  always_comb begin
    assert (!(gold.lookup_first && gold.lookup_last));
    assert (!(gold.read_first && gold.read_last));
    assert (!(gold.product_first && gold.product_last));
    assert (!(gold.correlation_first && gold.correlation_last));
    assert (!(gold.smoothed_first && gold.smoothed_last));
    for (int i = 0; i < 8; i++) begin
      assert (!gold.ending_measured[i] || gold.ending_valid[i]);
    end
  end

  always_comb begin
    assert ({pilot_drift_real, pilot_drift_imag} == {gold.pilot_drift_real, gold.pilot_drift_imag} || !gold.pilot_measured);
    if (sums_differ) begin
      assert (!gold.term_valid || (gold.term_first && !gold.term_wrap));
      assert (!gold.drift_valid || first_ahead[6]);
      assert (!gold.wrap_valid || first_ahead[6]);
      assert (!(gold.drift_valid && gold.drift_wrap) || first_ahead[7]);
      assert (!gold.smoothed_valid || first_ahead[5]);
      assert (!gold.correlation_valid || first_ahead[4]);
      assert (!gold.product_valid || first_ahead[3]);
      assert (!gold.read_valid || first_ahead[2]);
      assert (!gold.lookup_valid || first_ahead[1]);
      assert (gold.active == 4'd0 || first_ahead[1]);
      for (int i = 0; i < 8; i++) begin
        assert (!(gold.ending_valid[i] && gold.ending_measured[i]) || (i + 2 <= 7 && first_ahead[(i + 2 <= 7) ? i + 2 : 7]));
      end
    end
  end

endmodule
