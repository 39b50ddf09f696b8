// Queue of one carrier's sent bursts awaiting their pilots.
module afc_pilot_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [1:0] push_sequence,
  input  logic       push_fill,
  input  logic       pop,
  output logic [1:0] head_sequence,
  output logic       head_fill,
  output logic       occupied,        // one or more bursts outstanding
  output logic       single           // exactly one burst outstanding
);

  logic [1:0] entry_sequence [4];
  logic       entry_fill [4];
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [1:0] write_pointer;
  logic       accept;
  logic       release_head;

  assign write_pointer = read_pointer + count[1:0];
  assign occupied = count != 3'd0;
  assign single = count == 3'd1;

  // a push to a full queue is dropped
  assign accept = push & !count[2];
  assign release_head = pop & occupied;

  assign head_sequence = entry_sequence[read_pointer];
  assign head_fill = entry_fill[read_pointer];

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entry_sequence[i] <= 2'd0;
        entry_fill[i] <= 1'b0;
      end
    end else if (accept) begin
      entry_sequence[write_pointer] <= push_sequence;
      entry_fill[write_pointer] <= push_fill;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (release_head) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, accept} - {2'd0, release_head};
    end
  end

endmodule
