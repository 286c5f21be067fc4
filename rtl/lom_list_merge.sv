// ============================================================================
// lom_list_merge.sv : nearest five of two sorted lists
// ============================================================================

module lom_list_merge (
  input  logic [4:0][58:0] first,
  input  logic [4:0][58:0] second,
  output logic [4:0][58:0] merged
);

  // An entry of the first list goes ahead of an equal entry of the second.
  // ahead[j][k] tells that first[j] goes ahead of second[k]. It is needed
  // only where j + k <= 4, since later pairs cannot reach the five nearest.
  logic [4:0][4:0] ahead;

  always_comb begin
    ahead = '0;
    for (int j = 0; j < 5; j++) begin
      for (int k = 0; k < 5 - j; k++) begin
        ahead[j][k] = first[j][58:36] <= second[k][58:36];
      end
    end
  end

  // Rank i holds first[j] when exactly i - j entries of the second list go
  // ahead of it, and second[k] when exactly i - k entries of the first list
  // go ahead of it. Both lists are sorted, so each rank has one source.
  logic [4:0][4:0] first_at;
  logic [4:0][4:0] second_at;

  always_comb begin
    first_at  = '0;
    second_at = '0;
    for (int j = 0; j < 5; j++) begin
      first_at[j][j]  = ahead[j][0];
      second_at[j][j] = !ahead[0][j];
      for (int behind = 1; behind < 5 - j; behind++) begin
        first_at[j][j + behind]  = !ahead[j][behind - 1] && ahead[j][behind];
        second_at[j][j + behind] = ahead[behind - 1][j] && !ahead[behind][j];
      end
    end
  end

  always_comb begin
    for (int rank = 0; rank < 5; rank++) begin
      merged[rank] = '0;
      for (int j = 0; j <= rank; j++) begin
        merged[rank] = merged[rank] | ({59{first_at[j][rank]}} & first[j]) | ({59{second_at[j][rank]}} & second[j]);
      end
    end
  end

endmodule
