module prefix_search (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic [3:0]   offset_valid,
  input logic [1:0]   burst_carrier,
  input logic [1:0]   burst_sequence,
  input logic [127:0] gold_real,
  input logic [127:0] gold_imag,
  input logic [127:0] gold_energy,
  input logic [127:0] other_real,
  input logic [127:0] other_imag,
  input logic [127:0] other_energy
);

  logic [74:0] out_gold;
  logic [74:0] out_other;

  afc_prefix_search #(.PREFIX_OFFSETS(4)) gold (.clk, .rst_n, .start, .offset_valid, .burst_carrier, .burst_sequence,
    .sum_real (gold_real), .sum_imag (gold_imag), .sum_energy (gold_energy), .prefix_valid (out_gold[0]),
    .prefix_carrier (out_gold[2:1]), .prefix_sequence (out_gold[4:3]), .prefix_found (out_gold[5]),
    .prefix_offset (out_gold[10:6]), .prefix_real (out_gold[42:11]), .prefix_imag (out_gold[74:43]));

  afc_prefix_search_shared #(.PREFIX_OFFSETS(4)) other (.clk, .rst_n, .start, .offset_valid, .burst_carrier,
    .burst_sequence, .sum_real (other_real), .sum_imag (other_imag), .sum_energy (other_energy),
    .prefix_valid (out_other[0]), .prefix_carrier (out_other[2:1]), .prefix_sequence (out_other[4:3]),
    .prefix_found (out_other[5]), .prefix_offset (out_other[10:6]), .prefix_real (out_other[42:11]),
    .prefix_imag (out_other[74:43]), .shared_valid (gold.operand_valid),
    .shared_parts ({gold.part_3_next, gold.part_2_next, gold.part_1_next, gold.part_0_next}));

  // the sums may differ only while the search does not read them
  always_comb assume (!gold.select_valid || {gold_real, gold_imag, gold_energy} == {other_real, other_imag, other_energy});

  // CLAIM
  always_comb assert (out_gold == out_other);

  // INVARIANTS
  // Data that left the sums unread is never taken, because every stage takes it only while valid.
  always_comb begin
    assert (gold.issue_active == other.issue_active && gold.issue_index == other.issue_index
            && gold.issue_kind == other.issue_kind && gold.read_imag == other.read_imag
            && gold.search_done == other.search_done);
    assert (gold.operand_valid == other.operand_valid && gold.operand_kind == other.operand_kind
            && gold.operand_index == other.operand_index);
    assert (gold.part_valid == other.part_valid && gold.part_kind == other.part_kind
            && gold.part_index == other.part_index);
    assert (gold.pair_valid == other.pair_valid && gold.pair_kind == other.pair_kind
            && gold.pair_index == other.pair_index);
    assert (gold.square_valid == other.square_valid && gold.square_kind == other.square_kind
            && gold.square_index == other.square_index);
    assert (gold.magnitude == other.magnitude);
    assert (gold.score_valid == other.score_valid && gold.score_index == other.score_index);
    assert (gold.best_found == other.best_found && gold.best_index == other.best_index
            && gold.best_score == other.best_score);
    assert (gold.valid_hold == other.valid_hold && gold.carrier_hold == other.carrier_hold
            && gold.sequence_hold == other.sequence_hold);
    assert (gold.operand_value == other.operand_value || !gold.operand_valid);
    assert ({gold.part_0, gold.part_1, gold.part_2, gold.part_3} == {other.part_0, other.part_1, other.part_2, other.part_3}
            || !gold.part_valid);
    assert ({gold.pair_low, gold.pair_high} == {other.pair_low, other.pair_high} || !gold.pair_valid);
    assert (gold.square == other.square || !gold.square_valid);
    assert ({gold.score, gold.score_qualifies} == {other.score, other.score_qualifies} || !gold.score_valid);
  end

endmodule
