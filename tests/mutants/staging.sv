module staging (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        word_valid,
  input logic [47:0] word_data,
  input logic        word_mark,
  input logic        word_gap,
  input logic        protect_valid,
  input logic [9:0]  protect_address,
  input logic        pending_take,
  input logic        write_grant
);

  logic write_request;

  afc_buffer_carrier #(.PREFIX_OFFSETS(4)) carrier (.clk, .rst_n, .scan_en, .word_valid, .word_data, .word_mark,
    .word_gap, .protect_valid, .protect_address, .symbol_complete (), .pending_valid (), .pending_address (),
    .pending_fill (), .pending_before (), .pending_take, .post_written (), .write_request, .write_address (),
    .write_data (), .write_grant, .event_symbol (), .event_early (), .event_excess (), .event_gap (), .event_drop ());

  // ENVIRONMENT AT THE SPECIFIED CLOCKS
  // A word comes at most once in four core cycles, and a write waits at most two cycles for reads of its bank.
  logic [1:0] since_word;
  logic [1:0] waited;

  always_ff @(posedge clk) begin
    since_word <= word_valid ? 2'd0 : (since_word == 2'd3 ? 2'd3 : since_word + 2'd1);
    waited <= (write_request && !write_grant) ? waited + 2'd1 : 2'd0;
  end

  always_comb begin
    assume (!write_grant || write_request);
    assume (!word_valid || since_word == 2'd3);
    assume (!(write_request && !write_grant) || waited < 2'd2);
  end

  // CLAIM
  // The second staging entry is never filled.
  always_comb assert (!carrier.next_valid);

endmodule
