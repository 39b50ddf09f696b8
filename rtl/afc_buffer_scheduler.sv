// Burst scheduler that reads complete symbols oldest first, one word per cycle.
module afc_buffer_scheduler #(
  parameter int PREFIX_OFFSETS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // COMPLETE SYMBOLS
  input  logic [3:0]  symbol_complete,
  input  logic [3:0]  pending_valid,
  input  logic [39:0] pending_address,
  input  logic [3:0]  pending_fill,
  input  logic [11:0] pending_before,
  input  logic [11:0] post_written,
  output logic [3:0]  pending_take,

  // PROTECTED REGION
  output logic [3:0]  protect_valid,
  output logic [39:0] protect_address,

  // CREDITS
  input  logic        issue_allow,
  output logic        issue_send,

  // READ ISSUE
  output logic        read_issue,
  output logic [1:0]  read_carrier,
  output logic [9:0]  read_address,
  output logic [1:0]  read_sequence,
  output logic        read_first,
  output logic        read_last,
  output logic        read_send,
  output logic        read_mark,
  output logic        read_present,
  output logic        read_fill
);

  localparam int EDGE_WORDS = PREFIX_OFFSETS / 4;
  localparam int BURST_WORDS = 576 + 2 * EDGE_WORDS;
  localparam logic [9:0] MARK_POSITION = 10'(EDGE_WORDS);
  localparam logic [9:0] POST_POSITION = 10'(EDGE_WORDS + 576);
  localparam logic [9:0] LAST_POSITION = 10'(BURST_WORDS - 1);

  // AGE ORDER
  // older[i][j], i < j, is set when carrier i completed its pending symbol before carrier j
  logic [3:0] older [4];
  logic [3:0] select;
  logic       any_pending;

  function automatic logic is_older(input logic [3:0] table_row_i, input logic [3:0] table_row_j,
                                    input int i, input int j);
    if (i < j) begin
      return table_row_i[j];
    end
    return ~table_row_j[i];
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      select[i] = pending_valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          if (pending_valid[j] & ~is_older(older[i], older[j], i, j)) begin
            select[i] = 1'b0;
          end
        end
      end
    end
  end

  assign any_pending = |pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        older[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          if (symbol_complete[i]) begin
            older[i][j] <= symbol_complete[j];
          end else if (symbol_complete[j]) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // BURST STATE
  logic       burst_active;
  logic [1:0] burst_carrier;
  logic [9:0] burst_address;
  logic [9:0] burst_position;
  logic       burst_fill;
  logic [2:0] burst_before;
  logic [1:0] burst_sequence;
  logic       burst_post_live;
  logic [2:0] burst_post_frozen;
  logic       at_send;
  logic       at_last;
  logic [1:0] sequence_count [4];

  logic       advance;
  logic       finish;
  logic       start;
  logic [1:0] start_carrier;

  assign advance = burst_active & (~at_send | issue_allow);
  assign finish  = advance & at_last;
  assign start   = any_pending & (~burst_active | finish);

  always_comb begin
    start_carrier = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (select[i]) begin
        start_carrier = 2'(i);
      end
    end
  end

  assign pending_take = start ? select : 4'b0;
  assign issue_send   = burst_active & at_send & issue_allow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active      <= 1'b0;
      burst_carrier     <= '0;
      burst_address     <= '0;
      burst_position    <= '0;
      burst_fill        <= 1'b0;
      burst_before      <= '0;
      burst_sequence    <= '0;
      burst_post_live   <= 1'b0;
      burst_post_frozen <= '0;
      at_send           <= 1'b0;
      at_last           <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        sequence_count[i] <= '0;
      end
    end else begin
      if (start) begin
        burst_active      <= 1'b1;
        burst_carrier     <= start_carrier;
        burst_address     <= pending_address[10*start_carrier +: 10];
        burst_position    <= '0;
        burst_fill        <= pending_fill[start_carrier];
        burst_before      <= pending_before[3*start_carrier +: 3];
        burst_sequence    <= sequence_count[start_carrier];
        burst_post_live   <= 1'b1;
        at_send           <= EDGE_WORDS == 0;
        at_last           <= BURST_WORDS == 1;
        sequence_count[start_carrier] <= sequence_count[start_carrier] + 2'd1;
      end else begin
        if (finish) begin
          burst_active <= 1'b0;
        end
        if (advance) begin
          burst_address  <= burst_address + 10'd1;
          burst_position <= burst_position + 10'd1;
          at_send        <= (burst_position >= MARK_POSITION - 10'd1) & (burst_position < POST_POSITION - 10'd1);
          at_last        <= burst_position == LAST_POSITION - 10'd1;
        end

        // a newer symbol of the same carrier closes this burst's post words
        if (burst_post_live & symbol_complete[burst_carrier]) begin
          burst_post_live   <= 1'b0;
          burst_post_frozen <= post_written[3*burst_carrier +: 3];
        end
      end
    end
  end

  // READ DESCRIPTOR
  logic [2:0] post_limit;
  logic [2:0] post_index;
  logic [2:0] before_index;
  logic       in_before;
  logic       in_after;

  assign post_limit   = burst_post_live ? post_written[3*burst_carrier +: 3] : burst_post_frozen;
  assign post_index   = burst_position[2:0] - POST_POSITION[2:0];
  assign before_index = MARK_POSITION[2:0] - burst_position[2:0];
  assign in_before    = burst_position < MARK_POSITION;
  assign in_after     = burst_position >= POST_POSITION;

  assign read_issue    = advance;
  assign read_carrier  = burst_carrier;
  assign read_address  = burst_address;
  assign read_sequence = burst_sequence;
  assign read_first    = burst_position == '0;
  assign read_last     = at_last;
  assign read_send     = at_send;
  assign read_mark     = burst_position == MARK_POSITION;
  assign read_fill     = burst_fill;

  always_comb begin
    if (in_before) begin
      read_present = before_index <= burst_before;
    end else if (in_after) begin
      read_present = post_index < post_limit;
    end else begin
      read_present = 1'b1;
    end
  end

  // PROTECTED REGION
  // The burst protects from its next read until its last sent word, then the pending symbol
  // protects from its first word. A one-cycle lag only widens the region.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protect_valid   <= '0;
      protect_address <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (burst_active & (burst_carrier == 2'(c)) & (burst_position < POST_POSITION)) begin
          protect_valid[c]         <= 1'b1;
          protect_address[10*c +: 10] <= burst_address;
        end else begin
          protect_valid[c]         <= pending_valid[c];
          protect_address[10*c +: 10] <= pending_address[10*c +: 10];
        end
      end
    end
  end

endmodule
