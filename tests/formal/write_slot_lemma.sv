// Write slot list lemma

module write_slot_lemma (
  input logic [383:0] gold_write_slots,
  input logic [383:0] mutant_write_slots,
  input logic [5:0]   gold_write_slot_head,
  input logic [5:0]   gold_write_slot_tail,
  input logic [6:0]   gold_write_slot_count
);

  // Keep an entry that differs at or past the tail, with the list ending at the tail unwrapped
  // The flattened array holds entry 0 in its top bits, because the array is declared [64].
  always @* begin
    for (int entry = 0; entry < 64; entry++) begin
      if (gold_write_slots[6 * (63 - entry) +: 6] != mutant_write_slots[6 * (63 - entry) +: 6]) begin
        assert (entry >= gold_write_slot_tail && gold_write_slot_head <= gold_write_slot_tail
                && {2'd0, gold_write_slot_head} + {1'd0, gold_write_slot_count} == {2'd0, gold_write_slot_tail});
      end
    end
  end

endmodule
