// Per-carrier symbol buffers that regroup arriving words into bursts for the derotator.
module afc_buffer #(
  parameter int PREFIX_OFFSETS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // WORDS FROM THE INPUT STAGE
  input  logic [3:0]   word_valid,
  input  logic [191:0] word_data,
  input  logic [3:0]   word_mark,
  input  logic [3:0]   word_gap,

  // CREDITS
  input  logic         issue_allow,
  output logic         issue_send,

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
  output logic         read_fill,

  // EVENTS
  output logic [3:0]   event_symbol,
  output logic [3:0]   event_early,
  output logic [3:0]   event_excess,
  output logic [3:0]   event_gap,
  output logic [3:0]   event_drop
);

  // CARRIER FRAMING
  logic [3:0]   symbol_complete;
  logic [3:0]   pending_valid;
  logic [39:0]  pending_address;
  logic [3:0]   pending_fill;
  logic [11:0]  pending_before;
  logic [3:0]   pending_take;
  logic [11:0]  post_written;
  logic [3:0]   protect_valid;
  logic [39:0]  protect_address;
  logic [3:0]   write_request;
  logic [39:0]  write_address;
  logic [191:0] write_data;
  logic [3:0]   write_grant;

  for (genvar c = 0; c < 4; c++) begin : gen_carrier
    afc_buffer_carrier #(
      .PREFIX_OFFSETS (PREFIX_OFFSETS)
    ) u_carrier (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .word_valid      (word_valid[c]),
      .word_data       (word_data[48*c +: 48]),
      .word_mark       (word_mark[c]),
      .word_gap        (word_gap[c]),
      .protect_valid   (protect_valid[c]),
      .protect_address (protect_address[10*c +: 10]),
      .symbol_complete (symbol_complete[c]),
      .pending_valid   (pending_valid[c]),
      .pending_address (pending_address[10*c +: 10]),
      .pending_fill    (pending_fill[c]),
      .pending_before  (pending_before[3*c +: 3]),
      .pending_take    (pending_take[c]),
      .post_written    (post_written[3*c +: 3]),
      .write_request   (write_request[c]),
      .write_address   (write_address[10*c +: 10]),
      .write_data      (write_data[48*c +: 48]),
      .write_grant     (write_grant[c]),
      .event_symbol    (event_symbol[c]),
      .event_early     (event_early[c]),
      .event_excess    (event_excess[c]),
      .event_gap       (event_gap[c]),
      .event_drop      (event_drop[c])
    );
  end

  // BURST SCHEDULER
  logic       issue_read;
  logic [1:0] issue_carrier;
  logic [9:0] issue_address;
  logic [1:0] issue_sequence;
  logic       issue_first;
  logic       issue_last;
  logic       issue_word_send;
  logic       issue_mark;
  logic       issue_present;
  logic       issue_fill;

  afc_buffer_scheduler #(
    .PREFIX_OFFSETS (PREFIX_OFFSETS)
  ) u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .symbol_complete (symbol_complete),
    .pending_valid   (pending_valid),
    .pending_address (pending_address),
    .pending_fill    (pending_fill),
    .pending_before  (pending_before),
    .post_written    (post_written),
    .pending_take    (pending_take),
    .protect_valid   (protect_valid),
    .protect_address (protect_address),
    .issue_allow     (issue_allow),
    .issue_send      (issue_send),
    .read_issue      (issue_read),
    .read_carrier    (issue_carrier),
    .read_address    (issue_address),
    .read_sequence   (issue_sequence),
    .read_first      (issue_first),
    .read_last       (issue_last),
    .read_send       (issue_word_send),
    .read_mark       (issue_mark),
    .read_present    (issue_present),
    .read_fill       (issue_fill)
  );

  // BANKS AND READ PATH
  afc_buffer_banks u_banks (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .issue_read     (issue_read),
    .issue_carrier  (issue_carrier),
    .issue_address  (issue_address),
    .issue_sequence (issue_sequence),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .issue_send     (issue_word_send),
    .issue_mark     (issue_mark),
    .issue_present  (issue_present),
    .issue_fill     (issue_fill),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_grant    (write_grant),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_carrier   (read_carrier),
    .read_sequence  (read_sequence),
    .read_first     (read_first),
    .read_last      (read_last),
    .read_send      (read_send),
    .read_mark      (read_mark),
    .read_present   (read_present),
    .read_fill      (read_fill)
  );

endmodule
