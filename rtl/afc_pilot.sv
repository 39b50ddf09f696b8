// Pilot correlator with per-carrier pilot stores, common phase error and drift sums.
module afc_pilot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // BINS FROM THE FFT
  input  logic        bin_valid,
  input  logic [9:0]  bin_index,
  input  logic [1:0]  bin_carrier,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] bin_data,          // pilots lie in the low half only
  /* verilator lint_on UNUSEDSIGNAL */

  // SENT BURSTS
  input  logic        rotated_valid,
  input  logic        rotated_mark,
  input  logic [1:0]  rotated_carrier,
  input  logic [1:0]  rotated_sequence,
  input  logic        rotated_fill,

  input  logic [3:0]  smoothing_shift,

  // MEASUREMENT
  output logic        pilot_valid,
  output logic [1:0]  pilot_carrier,
  output logic [1:0]  pilot_sequence,
  output logic        pilot_measured,
  output logic [23:0] pilot_cpe_real,
  output logic [23:0] pilot_cpe_imag,
  output logic [23:0] pilot_drift_real,
  output logic [23:0] pilot_drift_imag
);

  localparam logic [9:0] LAST_PILOT = 10'd1016;
  localparam logic [6:0] SPLIT_ROW = 7'd64;        // pilot 64 is not adjacent to pilot 63
  localparam int         END_DELAY = 8;            // stage 1 to the output registers
  localparam int         SUM_DELAY = 5;            // stage 1 to the first ending stage past the last CPE term

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      saturate = value[15:0];
    end else if (value[17]) begin
      saturate = 16'sh8000;
    end else begin
      saturate = 16'sh7fff;
    end
  endfunction

  // SETTLING WINDOW
  // Bins of bursts sent before the reset may still arrive, so every bin is discarded
  // for 4,096 cycles, longer than the FFT's round trip of 3,000.
  logic [12:0] settle_count;
  logic        settle_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 13'd0;
    end else if (!settle_count[12]) begin
      settle_count <= settle_count + 13'd1;
    end
  end

  assign settle_end = settle_count == 13'd4095;

  // PORT REGISTERS
  logic        port_valid;
  logic        port_settled;
  logic [9:0]  port_index;
  logic [1:0]  port_carrier;
  logic [31:0] port_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_settled <= 1'b0;
    end else begin
      port_valid <= bin_valid;
      port_settled <= settle_count[12];
    end
  end

  always_ff @(posedge clk) begin
    port_index <= bin_index;
    port_carrier <= bin_carrier;
    port_bin <= bin_data[31:0];
  end

  // BURST QUEUES
  logic [3:0] queue_push;
  logic [3:0] queue_pop;
  logic [1:0] queue_sequence [4];
  logic [3:0] queue_fill;
  logic [3:0] queue_occupied;
  logic [3:0] queue_single;

  for (genvar c = 0; c < 4; c++) begin : gen_queue
    assign queue_push[c] = rotated_valid & rotated_mark & (rotated_carrier == c);

    afc_pilot_queue u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .push          (queue_push[c]),
      .push_sequence (rotated_sequence),
      .push_fill     (rotated_fill),
      .pop           (queue_pop[c]),
      .head_sequence (queue_sequence[c]),
      .head_fill     (queue_fill[c]),
      .occupied      (queue_occupied[c]),
      .single        (queue_single[c])
    );
  end

  // SYMBOL CONTROL
  logic [3:0] active;            // symbol being processed from its bin 0
  logic [3:0] orphan;            // bins in flight belong to a symbol with no burst queued
  logic [3:0] store_valid;       // store holds every pilot of one symbol
  logic [3:0] primed;            // store holds smoothed correlations
  logic [3:0] symbol_measured;
  logic [3:0] symbol_primed;

  logic port_zero;
  logic port_last;
  logic port_pilot;
  logic carrier_active;
  logic carrier_occupied;
  logic start_measured;
  logic symbol_start;
  logic symbol_abandon;
  logic symbol_end;
  logic symbol_skip;
  logic pilot_accept;
  logic symbol_pop;

  assign port_zero = port_index == 10'd0;
  assign port_last = port_index == LAST_PILOT;
  assign port_pilot = port_index[2:0] == 3'd0;
  assign carrier_active = active[port_carrier];
  assign carrier_occupied = queue_occupied[port_carrier];
  assign start_measured = !queue_fill[port_carrier] & store_valid[port_carrier] & !carrier_active;

  assign symbol_start = port_valid & port_zero & port_settled
                        & (carrier_active ? !queue_single[port_carrier] : carrier_occupied);
  assign symbol_abandon = port_valid & port_zero & carrier_active;
  assign symbol_end = port_valid & port_last & carrier_active;
  assign symbol_skip = port_valid & port_last & !carrier_active & !orphan[port_carrier] & carrier_occupied;
  assign pilot_accept = port_valid & port_pilot & ((carrier_active & !port_zero) | symbol_start);
  assign symbol_pop = symbol_end | symbol_skip | symbol_abandon;

  for (genvar c = 0; c < 4; c++) begin : gen_pop
    assign queue_pop[c] = symbol_pop & (port_carrier == c);
  end

  // A symbol cut short by a new bin 0, or whose bin 0 was lost, pops its burst unmeasured
  // and leaves the store torn, so the next symbol of the carrier is taken as fill-only. The bin 0
  // that cuts a symbol starts that next symbol itself when its burst is queued; otherwise its
  // pilots would be dropped too and the cut would cost two measurements.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 4'd0;
      orphan <= 4'hf;
      store_valid <= 4'd0;
      primed <= 4'd0;
      symbol_measured <= 4'd0;
      symbol_primed <= 4'd0;
    end else begin
      if (settle_end) begin
        orphan <= 4'd0;
      end
      for (int c = 0; c < 4; c++) begin
        if (port_valid && port_carrier == 2'(c)) begin
          if (symbol_start) begin
            active[c] <= 1'b1;
            primed[c] <= start_measured;
            symbol_measured[c] <= start_measured;
            symbol_primed[c] <= primed[c];
          end
          if ((symbol_abandon && !symbol_start) || symbol_end) begin
            active[c] <= 1'b0;
          end
          if (symbol_end) begin
            store_valid[c] <= 1'b1;
          end
          if (symbol_abandon || symbol_skip) begin
            store_valid[c] <= 1'b0;
          end
          if (symbol_abandon) begin
            orphan[c] <= queue_single[c];
          end else if (port_zero) begin
            orphan[c] <= !queue_occupied[c];
          end else if (port_last) begin
            orphan[c] <= 1'b0;
          end
        end
      end
    end
  end

  // LOOKUP STAGE
  logic        lookup_valid;
  logic [1:0]  lookup_carrier;
  logic [6:0]  lookup_row;
  logic [31:0] lookup_pilot;
  logic        lookup_measured;
  logic        lookup_primed;
  logic        lookup_first;
  logic        lookup_last;
  logic        lookup_clock;

  afc_clock_gate u_lookup_gate (
    .clock       (clk),
    .enable      (pilot_accept | !rst_n),
    .test_enable (scan_en),
    .gated_clock (lookup_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= pilot_accept;
    end
  end

  always_ff @(posedge lookup_clock) begin
    lookup_carrier <= port_carrier;
    lookup_row <= port_index[9:3];
    lookup_pilot <= port_bin;
    lookup_measured <= symbol_start ? start_measured : symbol_measured[port_carrier];
    lookup_primed <= symbol_start ? primed[port_carrier] : symbol_primed[port_carrier];
    lookup_first <= port_zero;
    lookup_last <= port_last;
  end

  // END OF SYMBOL
  // A symbol's last pilot enters the CPE sum four cycles after the port, and the output registers
  // load the sum at END_DELAY. A pilot taken in one to three cycles after that last pilot, a bin 0
  // that starts a symbol, reaches the sum in between, so the ended symbol's result goes out
  // unmeasured. Its store stays valid.
  logic correlation_valid;       // a pilot in the correlation stage, from the stage below

  logic       ending_valid [END_DELAY];
  logic [1:0] ending_carrier [END_DELAY];
  logic [1:0] ending_sequence [END_DELAY];
  logic       ending_measured [END_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < END_DELAY; i++) begin
        ending_valid[i] <= 1'b0;
        ending_carrier[i] <= 2'd0;
        ending_sequence[i] <= 2'd0;
        ending_measured[i] <= 1'b0;
      end
    end else begin
      ending_valid[0] <= symbol_pop;
      ending_carrier[0] <= port_carrier;
      ending_sequence[0] <= queue_sequence[port_carrier];
      ending_measured[0] <= symbol_end & symbol_measured[port_carrier];
      for (int i = 1; i < END_DELAY; i++) begin
        ending_valid[i] <= ending_valid[i-1];
        ending_carrier[i] <= ending_carrier[i-1];
        ending_sequence[i] <= ending_sequence[i-1];
        ending_measured[i] <= ending_measured[i-1] & !(i >= SUM_DELAY && correlation_valid);
      end
    end
  end

  // PILOT STORES
  logic [3:0]  store_read;
  logic [3:0]  store_write;
  logic [3:0]  store_enable;
  logic [6:0]  store_address [4];
  logic [63:0] store_write_data;
  logic [63:0] store_read_data [4];
  logic        write_pending;
  logic        write_request;
  logic [1:0]  write_carrier;
  logic [6:0]  write_row;
  logic [1:0]  smoothed_carrier;
  logic [6:0]  smoothed_row;
  logic [31:0] smoothed_pilot;
  logic signed [15:0] smoothed_real;
  logic signed [15:0] smoothed_imag;
  logic        held_valid;
  logic [1:0]  held_carrier;
  logic [6:0]  held_row;
  logic [63:0] held_data;
  logic        smoothed_written;

  // Reads go first, and a blocked write-back waits in the smoothed stage or, once the next
  // pilot needs that stage, in the held register, which is written first.
  assign write_request = held_valid | write_pending;
  assign write_carrier = held_valid ? held_carrier : smoothed_carrier;
  assign write_row = held_valid ? held_row : smoothed_row;

  for (genvar c = 0; c < 4; c++) begin : gen_store_access
    assign store_read[c] = pilot_accept & (port_carrier == c);
    assign store_write[c] = write_request & (write_carrier == c) & !store_read[c];
    assign store_enable[c] = store_read[c] | store_write[c];
    assign store_address[c] = store_read[c] ? port_index[9:3] : write_row;
  end

  assign smoothed_written = write_pending & !held_valid & (|store_write);

  assign store_write_data = held_valid ? held_data : {smoothed_imag, smoothed_real, smoothed_pilot};

  afc_sram_128x64 u_pilot_store_c0 (
    .clock      (clk),
    .test_mode  (test_mode),
    .enable     (store_enable[0]),
    .write      (store_write[0]),
    .address    (store_address[0]),
    .write_data (store_write_data),
    .read_data  (store_read_data[0])
  );

  afc_sram_128x64 u_pilot_store_c1 (
    .clock      (clk),
    .test_mode  (test_mode),
    .enable     (store_enable[1]),
    .write      (store_write[1]),
    .address    (store_address[1]),
    .write_data (store_write_data),
    .read_data  (store_read_data[1])
  );

  afc_sram_128x64 u_pilot_store_c2 (
    .clock      (clk),
    .test_mode  (test_mode),
    .enable     (store_enable[2]),
    .write      (store_write[2]),
    .address    (store_address[2]),
    .write_data (store_write_data),
    .read_data  (store_read_data[2])
  );

  afc_sram_128x64 u_pilot_store_c3 (
    .clock      (clk),
    .test_mode  (test_mode),
    .enable     (store_enable[3]),
    .write      (store_write[3]),
    .address    (store_address[3]),
    .write_data (store_write_data),
    .read_data  (store_read_data[3])
  );

  // READ DATA STAGE
  // Read data is unknown after a cycle without a read, so this stage is clocked only in
  // the cycle after a read was issued. The products start from this register because the
  // store's access and the carrier mux fill a whole cycle at 0.833 ns.
  logic [63:0] stored;
  logic        read_valid;
  logic [1:0]  read_carrier;
  logic [6:0]  read_row;
  logic [31:0] read_pilot;
  logic [63:0] read_data;
  logic        read_measured;
  logic        read_primed;
  logic        read_first;
  logic        read_last;
  logic        read_clock;

  assign stored = store_read_data[lookup_carrier];

  afc_clock_gate u_read_gate (
    .clock       (clk),
    .enable      (lookup_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge read_clock) begin
    read_carrier <= lookup_carrier;
    read_row <= lookup_row;
    read_pilot <= lookup_pilot;
    read_data <= stored;
    read_measured <= lookup_measured;
    read_primed <= lookup_primed;
    read_first <= lookup_first;
    read_last <= lookup_last;
  end

  // PILOT PRODUCT
  logic signed [17:0] correlation_real;
  logic signed [17:0] correlation_imag;
  logic product_valid;

  afc_pilot_multiply u_pilot_multiply (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .first_enable  (read_valid),
    .second_enable (product_valid),
    .a_real        (read_pilot[15:0]),
    .a_imag        (read_pilot[31:16]),
    .b_real        (read_data[15:0]),
    .b_imag        (read_data[31:16]),
    .product_real  (correlation_real),
    .product_imag  (correlation_imag)
  );

  // PRODUCT STAGE
  logic [1:0]  product_carrier;
  logic [6:0]  product_row;
  logic [31:0] product_pilot;
  logic [31:0] product_smoothed;
  logic        product_measured;
  logic        product_primed;
  logic        product_first;
  logic        product_last;
  logic        product_clock;

  afc_clock_gate u_product_gate (
    .clock       (clk),
    .enable      (read_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clock (product_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= read_valid;
    end
  end

  always_ff @(posedge product_clock) begin
    product_carrier <= read_carrier;
    product_row <= read_row;
    product_pilot <= read_pilot;
    product_smoothed <= read_data[63:32];
    product_measured <= read_measured;
    product_primed <= read_primed;
    product_first <= read_first;
    product_last <= read_last;
  end

  // CORRELATION STAGE
  logic [1:0]  correlation_carrier;
  logic [6:0]  correlation_row;
  logic [31:0] correlation_pilot;
  logic [31:0] correlation_smoothed;
  logic        correlation_measured;
  logic        correlation_primed;
  logic        correlation_first;
  logic        correlation_last;
  logic        correlation_clock;

  afc_clock_gate u_correlation_gate (
    .clock       (clk),
    .enable      (product_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clock (correlation_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correlation_valid <= 1'b0;
    end else begin
      correlation_valid <= product_valid;
    end
  end

  always_ff @(posedge correlation_clock) begin
    correlation_carrier <= product_carrier;
    correlation_row <= product_row;
    correlation_pilot <= product_pilot;
    correlation_smoothed <= product_smoothed;
    correlation_measured <= product_measured;
    correlation_primed <= product_primed;
    correlation_first <= product_first;
    correlation_last <= product_last;
  end

  // SMOOTHING
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic signed [15:0] previous_real;
  logic signed [15:0] previous_imag;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;
  logic signed [16:0] step_real;
  logic signed [16:0] step_imag;
  logic signed [17:0] update_real;
  logic signed [17:0] update_imag;
  logic signed [15:0] smoothed_real_next;
  logic signed [15:0] smoothed_imag_next;

  assign sample_real = saturate(correlation_real);
  assign sample_imag = saturate(correlation_imag);
  assign previous_real = correlation_smoothed[15:0];
  assign previous_imag = correlation_smoothed[31:16];

  assign difference_real = sample_real - previous_real;
  assign difference_imag = sample_imag - previous_imag;
  assign step_real = difference_real >>> smoothing_shift;
  assign step_imag = difference_imag >>> smoothing_shift;
  assign update_real = 18'(previous_real) + 18'(step_real);
  assign update_imag = 18'(previous_imag) + 18'(step_imag);

  always_comb begin
    if (!correlation_measured) begin
      smoothed_real_next = 16'sd0;
      smoothed_imag_next = 16'sd0;
    end else if (!correlation_primed) begin
      smoothed_real_next = sample_real;
      smoothed_imag_next = sample_imag;
    end else begin
      smoothed_real_next = saturate(update_real);
      smoothed_imag_next = saturate(update_imag);
    end
  end

  // SMOOTHED STAGE
  logic smoothed_valid;
  logic smoothed_first;
  logic smoothed_last;
  logic smoothed_clock;

  afc_clock_gate u_smoothed_gate (
    .clock       (clk),
    .enable      (correlation_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clock (smoothed_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smoothed_valid <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      smoothed_valid <= correlation_valid;
      write_pending <= correlation_valid | (write_pending & !smoothed_written);
    end
  end

  always_ff @(posedge smoothed_clock) begin
    smoothed_carrier <= correlation_carrier;
    smoothed_row <= correlation_row;
    smoothed_pilot <= correlation_pilot;
    smoothed_real <= smoothed_real_next;
    smoothed_imag <= smoothed_imag_next;
    smoothed_first <= correlation_first;
    smoothed_last <= correlation_last;
  end

  // HELD WRITE-BACK
  // Pilots read in consecutive cycles, as when a bin 0 follows a symbol's last pilot at once,
  // can block a write-back until the next pilot reaches the smoothed stage.
  // A held write-back can still be lost, but no measured symbol reads the lost row. A write-back is
  // blocked only by a read of its own carrier, a symbol that can still complete sees only its own
  // pilots, at least four cycles apart, and a loss needs a denser run of that carrier's reads,
  // which are bin 0s. One of them releases a cut symbol of the carrier, which leaves its store no
  // longer valid before the row is lost, and a whole symbol is written again before the store is
  // read for a measurement (design review, section Pilot store read register and held
  // write-back (release 3.0), R2).
  logic held_load;
  logic held_clock;

  assign held_load = write_pending & !smoothed_written & correlation_valid;

  afc_clock_gate u_held_gate (
    .clock       (clk),
    .enable      (held_load | !rst_n),
    .test_enable (scan_en),
    .gated_clock (held_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_load | (held_valid & !(|store_write));
    end
  end

  always_ff @(posedge held_clock) begin
    held_carrier <= smoothed_carrier;
    held_row <= smoothed_row;
    held_data <= {smoothed_imag, smoothed_real, smoothed_pilot};
  end

  // COMMON PHASE ERROR
  logic signed [23:0] cpe_real;
  logic signed [23:0] cpe_imag;
  logic               cpe_clock;

  afc_clock_gate u_cpe_gate (
    .clock       (clk),
    .enable      (correlation_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clock (cpe_clock)
  );

  always_ff @(posedge cpe_clock) begin
    if (!rst_n) begin
      cpe_real <= 24'sd0;
      cpe_imag <= 24'sd0;
    end else if (correlation_first) begin
      cpe_real <= 24'(sample_real);
      cpe_imag <= 24'(sample_imag);
    end else begin
      cpe_real <= cpe_real + 24'(sample_real);
      cpe_imag <= cpe_imag + 24'(sample_imag);
    end
  end

  // NEIGHBOUR PILOTS
  // The pair of pilot 0 with pilot 127 uses the drift multiplier in the cycle after
  // pilot 127, with pilot 127 then held as the previous pilot. A bin 0 that follows the last
  // pilot at once brings the next symbol's pilot 0 in that cycle: its own product is not needed,
  // but its first flag still clears the drift sum once the wrap term has been taken.
  logic signed [15:0] first_real;
  logic signed [15:0] first_imag;
  logic signed [15:0] neighbour_real;
  logic signed [15:0] neighbour_imag;
  logic               wrap_valid;
  logic               neighbour_clock;
  logic               first_clock;

  afc_clock_gate u_neighbour_gate (
    .clock       (clk),
    .enable      (smoothed_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clock (neighbour_clock)
  );

  afc_clock_gate u_first_gate (
    .clock       (clk),
    .enable      ((smoothed_valid & smoothed_first) | !rst_n),
    .test_enable (scan_en),
    .gated_clock (first_clock)
  );

  always_ff @(posedge neighbour_clock) begin
    neighbour_real <= smoothed_real;
    neighbour_imag <= smoothed_imag;
  end

  always_ff @(posedge first_clock) begin
    first_real <= smoothed_real;
    first_imag <= smoothed_imag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrap_valid <= 1'b0;
    end else begin
      wrap_valid <= smoothed_valid & smoothed_last;
    end
  end

  // DRIFT PRODUCT
  logic               drift_start;
  logic               drift_valid;
  logic               drift_first;
  logic               drift_skip;
  logic               drift_wrap;
  logic signed [17:0] term_real;
  logic signed [17:0] term_imag;
  logic               drift_clock;

  assign drift_start = smoothed_valid | wrap_valid;

  afc_pilot_multiply #(
    .ROUND (1'b1)
  ) u_drift_multiply (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .first_enable  (drift_start),
    .second_enable (drift_valid),
    .a_real        (wrap_valid ? first_real : smoothed_real),
    .a_imag        (wrap_valid ? first_imag : smoothed_imag),
    .b_real        (neighbour_real),
    .b_imag        (neighbour_imag),
    .product_real  (term_real),
    .product_imag  (term_imag)
  );

  afc_clock_gate u_drift_gate (
    .clock       (clk),
    .enable      (drift_start | !rst_n),
    .test_enable (scan_en),
    .gated_clock (drift_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drift_valid <= 1'b0;
    end else begin
      drift_valid <= drift_start;
    end
  end

  always_ff @(posedge drift_clock) begin
    drift_first <= smoothed_first;
    drift_skip <= smoothed_row == SPLIT_ROW;
    drift_wrap <= wrap_valid;
  end

  // TERM STAGE
  logic term_valid;
  logic term_first;
  logic term_skip;
  logic term_wrap;
  logic term_clock;

  afc_clock_gate u_term_gate (
    .clock       (clk),
    .enable      (drift_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clock (term_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= drift_valid;
    end
  end

  always_ff @(posedge term_clock) begin
    term_first <= drift_first;
    term_skip <= drift_skip;
    term_wrap <= drift_wrap;
  end

  // DRIFT SUM
  logic signed [23:0] drift_real;
  logic signed [23:0] drift_imag;
  logic               drift_sum_clock;

  afc_clock_gate u_drift_sum_gate (
    .clock       (clk),
    .enable      ((term_valid & (!term_wrap | term_first)) | !rst_n),
    .test_enable (scan_en),
    .gated_clock (drift_sum_clock)
  );

  always_ff @(posedge drift_sum_clock) begin
    if (!rst_n || term_first) begin
      drift_real <= 24'sd0;
      drift_imag <= 24'sd0;
    end else if (!term_skip) begin
      drift_real <= drift_real + 24'(term_real);
      drift_imag <= drift_imag + 24'(term_imag);
    end
  end

  // OUTPUT REGISTERS
  logic output_load;
  logic output_clock;

  assign output_load = ending_valid[END_DELAY-1];

  afc_clock_gate u_output_gate (
    .clock       (clk),
    .enable      (output_load | !rst_n),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_valid <= 1'b0;
    end else begin
      pilot_valid <= output_load;
    end
  end

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      pilot_carrier <= 2'd0;
      pilot_sequence <= 2'd0;
      pilot_measured <= 1'b0;
      pilot_cpe_real <= 24'd0;
      pilot_cpe_imag <= 24'd0;
      pilot_drift_real <= 24'd0;
      pilot_drift_imag <= 24'd0;
    end else begin
      pilot_carrier <= ending_carrier[END_DELAY-1];
      pilot_sequence <= ending_sequence[END_DELAY-1];
      pilot_measured <= ending_measured[END_DELAY-1];
      pilot_cpe_real <= cpe_real;
      pilot_cpe_imag <= cpe_imag;
      pilot_drift_real <= drift_real + 24'(term_real);
      pilot_drift_imag <= drift_imag + 24'(term_imag);
    end
  end

endmodule
