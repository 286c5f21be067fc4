// ============================================================================
// lane91.sv : lane with mutant 91 against the design's lane
// ============================================================================

module lane91 (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic                    start,
  input  logic [0:0][4:0]         bucket,
  input  logic [0:0][3:0]         count,
  input  logic [2:0][15:0]        feature_q,
  input  logic                    feature_type,
  input  logic [14:0]             voxel_mask,
  input  logic [0:0][2:0][14:0]   voxel_low,
  input  logic [63:0]             original_word,
  input  logic [63:0]             mutant_word
);

  logic              original_ce;
  logic              mutant_ce;
  logic [7:0]        original_addr;
  logic [7:0]        mutant_addr;
  logic [4:0][58:0]  original_finished;
  logic [4:0][58:0]  mutant_finished;

  lom_lane #(
    .LANES (8)
  ) original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .clear        (clear),
    .start        (start),
    .bucket       (bucket),
    .count        (count),
    .feature_q    (feature_q),
    .feature_type (feature_type),
    .voxel_mask   (voxel_mask),
    .voxel_low    (voxel_low),
    .bank_ce      (original_ce),
    .bank_addr    (original_addr),
    .bank_rdata   (original_word),
    .finished     (original_finished)
  );

  lom_lane_m91 #(
    .LANES        (8),
    .KEEP_READING (1)
  ) mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .clear        (clear),
    .start        (start),
    .bucket       (bucket),
    .count        (count),
    .feature_q    (feature_q),
    .feature_type (feature_type),
    .voxel_mask   (voxel_mask),
    .voxel_low    (voxel_low),
    .bank_ce      (mutant_ce),
    .bank_addr    (mutant_addr),
    .bank_rdata   (mutant_word),
    .finished     (mutant_finished)
  );

  // --------------------------------------------------------------------------
  // Bank macro pair
  // --------------------------------------------------------------------------

  // Both banks hold the same words, since the map writes do not depend on
  // the lanes. A read of the same address in both gives the same word in
  // the next cycle. Any other cycle leaves both words free.
  logic same_read;

  always_ff @(posedge clk) begin
    same_read <= original_ce & mutant_ce & (original_addr == mutant_addr);
  end

  always_comb begin
    if (same_read) begin
      assume (original_word == mutant_word);
    end
  end

  // --------------------------------------------------------------------------
  // Squared distance
  // --------------------------------------------------------------------------

  // The squares are cut out of both lanes and left free, and the same
  // offsets give the same distance. The claim holds for any such function.
  always_comb begin
    if (original.offset_q == mutant.offset_q) begin
      assume (original.distance == mutant.distance);
    end
  end

  // --------------------------------------------------------------------------
  // Reset at the start
  // --------------------------------------------------------------------------

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Stale list monitor
  // --------------------------------------------------------------------------

  // list_dirty is set while the list may hold words read since a reset or
  // clear, and finished_stale while the finished list was written from it
  logic list_dirty     = 1'b1;
  logic finished_stale = 1'b1;

`ifdef WRONG_WINDOW
  // A window that a clear does not open, to see the claim fail
  logic opens;
  assign opens = !rst_n;
`else
  logic opens;
  assign opens = !rst_n || clear;
`endif

  always_ff @(posedge clk) begin
    if (opens) begin
      list_dirty <= 1'b1;
    end else if (original.offset_start) begin
      list_dirty <= 1'b0;
    end
    if (original.offset_start) begin
      finished_stale <= list_dirty;
    end
  end

  // --------------------------------------------------------------------------
  // Claim
  // --------------------------------------------------------------------------

  always_comb begin
    if (!finished_stale) begin
      assert (original_finished == mutant_finished);
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

`ifndef WRONG_WINDOW
  always_comb begin
    if (!first) begin
      assert (original.first_cycle == mutant.first_cycle);
      assert (original.read_start == mutant.read_start);
      assert (original.point_start == mutant.point_start);
      assert (original.offset_start == mutant.offset_start);
    end
    if (!list_dirty) begin
      assert (original.reading == mutant.reading);
      assert (original.read_valid == mutant.read_valid);
      assert (original.point_valid == mutant.point_valid);
      assert (original.offset_valid == mutant.offset_valid);
      assert (original.distance_valid == mutant.distance_valid);
      assert (original.list == mutant.list);
      if (original.reading) begin
        assert (original.read_bank == mutant.read_bank);
        assert (original.read_slot == mutant.read_slot);
      end
      if (original.read_valid) begin
        assert (original.read_word_bank == mutant.read_word_bank);
      end
      if (original.point_valid) begin
        assert (original.point_bank == mutant.point_bank);
        assert (original.g_word[0].word == mutant.g_word[0].word);
      end
      if (original.offset_valid) begin
        assert (original.offset_q == mutant.offset_q);
      end
      if (original.distance_valid) begin
        assert (original.distance_q == mutant.distance_q);
        assert (original.distance_offset == mutant.distance_offset);
      end
    end
  end
`endif

endmodule
