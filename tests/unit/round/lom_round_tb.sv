// ============================================================================
// lom_round_tb.sv : rounding and saturation at the module's ports
// ============================================================================

// The expected value comes from the datasheet's rnd and satN definitions
// (section 3), in 64-bit arithmetic, and never from the RTL's expressions.

module lom_round_tb;

  localparam int NSETS     = 6;
  localparam int MAX_SHOWN = 8;

  // Parameter sets: set 0 is the default instance (no overrides), the others
  // are small enough to be checked over every input value.
  localparam int SET_IN    [NSETS] = '{32, 10, 12,  8,  6,  9};
  localparam int SET_OUT   [NSETS] = '{16,  4,  5,  8,  8,  4};
  localparam int SET_SHIFT [NSETS] = '{14,  3,  0,  0,  2,  1};

  // Random values of the default set, +random=N overrides
  int unsigned random_count = 300000;

  // ==========================================================================
  // Reference, from the specification
  // ==========================================================================

  function automatic longint ref_rnd(input longint v, input int s);
    longint half;
    if (s == 0) return v;
    half = longint'(1) <<< (s - 1);
    if (v >= 0) return (v + half) >>> s;
    return -((-v + half) >>> s);
  endfunction

  function automatic longint ref_sat(input longint v, input int n);
    longint hi;
    longint lo;
    hi = (longint'(1) <<< (n - 1)) - 1;
    lo = -(longint'(1) <<< (n - 1));
    if (v > hi) return hi;
    if (v < lo) return lo;
    return v;
  endfunction

  // A few answers worked by hand, so that a slip in the reference itself
  // cannot hide the same slip in the RTL
  int ref_errors;

  task automatic known(input longint v, input int s, input int n, input longint want);
    longint got;
    got = ref_sat(ref_rnd(v, s), n);
    if (got != want) begin
      ref_errors++;
      $display("BENCH ERROR reference: sat%0d(rnd(%0d, %0d)) gives %0d, by hand %0d",
               n, v, s, got, want);
    end
  endtask

  // A signed random integer from lo to hi
  function automatic longint urange(input longint lo, input longint hi);
    return lo + longint'({$urandom(), $urandom()} % (hi - lo + 1));
  endfunction

  // Heads or tails
  function automatic bit coin();
    return 1'($urandom());
  endfunction

  // ==========================================================================
  // Counters, one entry per set
  // ==========================================================================

  int unsigned checked    [NSETS];
  int unsigned mismatches [NSETS];
  int unsigned ties       [NSETS];   // values exactly halfway, s >= 1
  int unsigned clamp_high [NSETS];   // rnd above 2^(N-1) - 1
  int unsigned clamp_low  [NSETS];   // rnd below -2^(N-1)
  int unsigned exact_high [NSETS];   // rnd equal to 2^(N-1) - 1
  int unsigned exact_low  [NSETS];   // rnd equal to -2^(N-1)
  int unsigned shown;
  int          turn = -1;   // the set that runs, NSETS when all are done

  // One comparison. value and result come in sign-extended from the instance;
  // result_known is 0 when the result held X or Z bits.
  task automatic compare(input int set, input longint value, input longint result,
                         input bit result_known);
    int     in_w;
    int     out_w;
    int     s;
    longint r;
    longint want;
    in_w  = SET_IN[set];
    out_w = SET_OUT[set];
    s     = SET_SHIFT[set];
    r     = ref_rnd(value, s);
    want  = ref_sat(r, out_w);
    checked[set]++;
    if (s > 0 && (value & ((longint'(1) <<< s) - 1)) == (longint'(1) <<< (s - 1)))
      ties[set]++;
    if (r >  (longint'(1) <<< (out_w - 1)) - 1) clamp_high[set]++;
    if (r < -(longint'(1) <<< (out_w - 1)))     clamp_low[set]++;
    if (r == (longint'(1) <<< (out_w - 1)) - 1) exact_high[set]++;
    if (r == -(longint'(1) <<< (out_w - 1)))    exact_low[set]++;
    if (!result_known || result != want) begin
      mismatches[set]++;
      if (shown < MAX_SHOWN) begin
        shown++;
        if (result_known)
          $display("MISMATCH (IN %0d, OUT %0d, SHIFT %0d) value %0d: result %0d, expected %0d",
                   in_w, out_w, s, value, result, want);
        else
          $display("MISMATCH (IN %0d, OUT %0d, SHIFT %0d) value %0d: result has X/Z, expected %0d",
                   in_w, out_w, s, value, want);
      end
    end
  endtask

  // ==========================================================================
  // One instance per set
  // ==========================================================================

  for (genvar g = 0; g < NSETS; g++) begin : g_set
    localparam int IN_W  = SET_IN[g];
    localparam int OUT_W = SET_OUT[g];
    localparam int S     = SET_SHIFT[g];

    logic signed [IN_W-1:0]  value;
    logic signed [OUT_W-1:0] result;

    if (g == 0) begin : g_dut
      // The default parameters, 32, 16 and 14, are those of the module
      lom_round u_dut (
        .value  (value),
        .result (result)
      );
    end else begin : g_dut
      lom_round #(
        .IN_WIDTH  (IN_W),
        .OUT_WIDTH (OUT_W),
        .SHIFT     (S)
      ) u_dut (
        .value  (value),
        .result (result)
      );
    end

    task automatic apply(input longint v);
      value = IN_W'(v);
      #1;
      compare(g, longint'(value), longint'(result), !$isunknown(result));
    endtask

    // A value around a multiple k of 2^S, with an offset from -2^S to 2^S
    function automatic longint near(input longint k, input longint offset);
      return (k <<< S) + offset;
    endfunction

    initial begin : run
      longint top;
      longint half;
      longint k;
      longint off;
      int unsigned kind;
      top  = longint'(1) <<< (OUT_W - 1);
      half = (S > 0) ? (longint'(1) <<< (S - 1)) : 0;
      value = '0;
      wait (turn == g);

      if (IN_W <= 16) begin
        // Every input value
        for (longint v = -(longint'(1) <<< (IN_W - 1)); v < (longint'(1) <<< (IN_W - 1)); v++)
          apply(v);
      end else begin
        // Directed: zero, the ties and their neighbours, the values that
        // round to the output bounds and those just beyond, the extremes
        longint ks [$];
        longint offs [$];
        ks   = '{0, 1, -1, 2, -2, top - 2, top - 1, top, top + 1,
                 -top - 2, -top - 1, -top, -top + 1, -top + 2};
        offs = '{-half - 1, -half, -half + 1, -2, -1, 0, 1, 2,
                 half - 2, half - 1, half, half + 1};
        foreach (ks[i])
          foreach (offs[j])
            apply(near(ks[i], offs[j]));
        for (int d = 0; d < 4; d++) begin
          apply(-(longint'(1) <<< (IN_W - 1)) + longint'(d));
          apply((longint'(1) <<< (IN_W - 1)) - 1 - longint'(d));
        end
        apply(-(longint'(1) <<< (IN_W - 1)) + half);
        apply((longint'(1) <<< (IN_W - 1)) - half);

        // Random, weighted toward the ties and the saturation edges
        for (int unsigned n = 0; n < random_count; n++) begin
          kind = int'(urange(0, 9));
          case (kind)
            0, 1: begin
              // anywhere in the input range
              apply({$urandom(), $urandom()});
            end
            2, 3: begin
              // ties and their neighbours, anywhere in the range
              k   = longint'($signed({$urandom(), $urandom()})) >>> (64 - (IN_W - S));
              off = (coin() ? half : -half) + urange(-2, 2);
              apply(near(k, off));
            end
            4, 5, 6: begin
              // around the values that round to the output bounds
              k   = (coin() ? top : -top) + urange(-2, 1);
              if (coin())
                off = (coin() ? half : -half) + urange(-3, 3);
              else
                off = urange(-(longint'(1) <<< S), longint'(1) <<< S);
              apply(near(k, off));
            end
            7: begin
              // small values, a few steps of 2^S around zero
              apply(urange(-(longint'(1) <<< (S + 3)), longint'(1) <<< (S + 3)));
            end
            8: begin
              // near the ends of the input range
              off = urange(0, longint'(1) <<< (S + 2));
              apply(coin() ? -(longint'(1) <<< (IN_W - 1)) + off
                                         : (longint'(1) <<< (IN_W - 1)) - 1 - off);
            end
            default: begin
              // a random number of significant bits, either sign
              k = longint'({$urandom(), $urandom()}) & ((longint'(1) <<< urange(1, longint'(IN_W) - 1)) - 1);
              apply(coin() ? -k : k);
            end
          endcase
        end
      end
      turn = g + 1;
    end
  end

  // ==========================================================================
  // Run and report
  // ==========================================================================

  initial begin
    int unsigned total;
    int unsigned total_bad;
    int unsigned expect_count;
    bit          short_run;
    string       counts;

    void'($value$plusargs("random=%d", random_count));

    // The reference against answers worked by hand
    known(3, 1, 16, 2);          known(-3, 1, 16, -2);
    known(1, 1, 16, 1);          known(-1, 1, 16, -1);
    known(2, 1, 16, 1);          known(5, 2, 16, 1);
    known(6, 2, 16, 2);          known(-6, 2, 16, -2);
    known(-5, 2, 16, -1);        known(-7, 2, 16, -2);
    known(7, 0, 16, 7);          known(8191, 14, 16, 0);
    known(8192, 14, 16, 1);      known(-8192, 14, 16, -1);
    known(-8191, 14, 16, 0);     known(32768, 0, 16, 32767);
    known(-32769, 0, 16, -32768);known(-32768, 0, 16, -32768);
    known(8, 0, 4, 7);           known(-9, 0, 4, -8);
    known(536862719, 14, 16, 32767);   // 32767.5 * 2^14 - 1
    known(536862720, 14, 16, 32767);   // rounds to 32768, clamped
    known(-536879104, 14, 16, -32768); // -32768.5 * 2^14, rounds to -32769

    turn = 0;
    wait (turn == NSETS);

    total     = 0;
    total_bad = 0;
    short_run = 0;
    counts    = "";
    for (int i = 0; i < NSETS; i++) begin
      $display("SET (IN %0d, OUT %0d, SHIFT %0d): %0d values, %0d ties, %0d clamped high, %0d clamped low, %0d at 2^(N-1)-1, %0d at -2^(N-1), %0d mismatches",
               SET_IN[i], SET_OUT[i], SET_SHIFT[i], checked[i], ties[i], clamp_high[i],
               clamp_low[i], exact_high[i], exact_low[i], mismatches[i]);
      expect_count = (SET_IN[i] <= 16) ? (1 << SET_IN[i]) : 0;
      if (expect_count != 0 && checked[i] != expect_count) short_run = 1;
      if (checked[i] == 0) short_run = 1;
      total     += checked[i];
      total_bad += mismatches[i];
      if (i != 0) counts = {counts, ", "};
      counts = {counts, $sformatf("(%0d,%0d,%0d) %0d",
                                  SET_IN[i], SET_OUT[i], SET_SHIFT[i], checked[i])};
    end
    $display("FIGURE round_values_checked %0d", total);

    if (ref_errors != 0 || total_bad != 0 || short_run) begin
      $display("BENCH ERROR %0d of %0d values mismatched, %0d reference errors%s",
               total_bad, total, ref_errors, short_run ? ", a set ran short" : "");
      $fatal(1, "lom_round mismatch");
    end
    $display("BENCH PASS %s", counts);
    $finish;
  end

endmodule
