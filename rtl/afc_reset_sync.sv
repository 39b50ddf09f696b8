// Reset synchronizer that carries an asynchronous reset level into one clock domain.
module afc_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // Both edges of the raw reset are synchronized, because every flop resets synchronously
  always_ff @(posedge clock) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  // held inactive during scan shift
  assign reset_out_n = stage2 | test_mode;

endmodule
