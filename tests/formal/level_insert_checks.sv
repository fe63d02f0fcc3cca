
  // LEVEL INSERT INVARIANTS
  // Valid levels form a prefix, every waiting order sees each empty level as one it is better
  // than, and the insert vectors of the order in F come from such a compare.
  logic started = 1'b0;  // a core reset has acted

  always_ff @(posedge clk) begin
    if (core_rst) started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (core_rst);
  end

  // levels that the order in F was better than, as far as its insert vectors tell
  logic [LEVELS-1:0] insert_better;

  assign insert_better = {f_onehot[LEVELS-1] | f_shift[LEVELS-1], f_shift[LEVELS-1:1]};

  always_comb if (started) begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 1; i < LEVELS; i++) begin
        assert (!level_valid[b][i] || level_valid[b][i-1]);
        assert (core_rst || (fill_en[b] && fill_delete) || !ins_en[b] || f_join || !f_onehot[i] ||
                level_valid[b][i-1]);
      end
    end
    assert (!s_valid || (~level_valid[s_order.side] & ~s_better) == '0);
    assert (!later_valid || (~level_valid[later_order.side] & ~later_better) == '0);
    if (f_valid && !f_flush && !f_join) begin
      assert (f_onehot == (insert_better & ~(insert_better << 1)));
      assert (f_shift == insert_better << 1);
      assert ((~level_valid[f_side] & ~insert_better) == '0);
    end
    assert (!f_valid || f_flush || f_book != f_side);
    assert (!s_read_ok || !f_valid);
  end
