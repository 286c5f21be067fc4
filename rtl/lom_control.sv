// ============================================================================
// lom_control.sv : phase commands, busy levels and pass timer
// ============================================================================

module lom_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_reset,
  input  logic [2:0]  command_toggle,
  output logic [2:0]  phase_busy,
  output logic        core_reset,
  output logic [2:0]  done_toggle,
  output logic        error_toggle,
  output logic        sel_start,
  output logic        map_start,
  output logic        match_start,
  output logic        match_abort,
  input  logic        sel_done,
  input  logic        map_done,
  input  logic        match_done,
  output logic [31:0] pass_cycles
);

  localparam int SEL   = 0;
  localparam int MAP   = 1;
  localparam int MATCH = 2;

  logic [2:0] command_seen;
  logic [2:0] command;
  logic       sel_take;
  logic       map_take;
  logic       match_take;
  logic       refused;
  logic       reset_begin;
  logic [3:0] event_now;
  logic [3:0] event_pending;
  logic [3:0] event_all;
  logic [3:0] event_send;
  logic [3:0] event_recent;

  // ==========================================================================
  // Commands
  // ==========================================================================

  // The register block clears its toggles with lite_rst_n while the copies
  // here follow one core cycle later. The mismatch in between is masked by
  // lite_reset, so a register reset never reads as a command.
  always_ff @(posedge clk) begin
    if (lite_reset) begin
      command_seen <= '0;
    end else begin
      command_seen <= command_toggle;
    end
  end

  assign command = (command_toggle ^ command_seen) & {3{~lite_reset}};

  // Starts are taken in the order SEL, MAP, MATCH
  assign sel_take   = command[SEL] & ~phase_busy[SEL] & ~phase_busy[MATCH];
  assign map_take   = command[MAP] & ~phase_busy[MAP] & ~phase_busy[MATCH];
  assign match_take = command[MATCH] & ~(|phase_busy) & ~sel_take & ~map_take;

  // A start that meets the core in reset is refused like a conflicting one
  assign refused = rst_n ? |(command & ~{match_take, map_take, sel_take}) : |command;

  // ==========================================================================
  // Phases
  // ==========================================================================

  always_ff @(posedge clk) begin
    core_reset <= ~rst_n;
  end

  assign reset_begin = ~rst_n & ~core_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_busy  <= '0;
      sel_start   <= 1'b0;
      map_start   <= 1'b0;
      match_start <= 1'b0;
      match_abort <= 1'b0;
    end else begin
      sel_start          <= sel_take;
      map_start          <= map_take;
      match_start        <= match_take;
      match_abort        <= phase_busy[MATCH] & lite_reset;
      phase_busy[SEL]    <= sel_take | (phase_busy[SEL] & ~sel_done);
      phase_busy[MAP]    <= map_take | (phase_busy[MAP] & ~map_done);
      phase_busy[MATCH]  <= match_take | (phase_busy[MATCH] & ~match_done & ~lite_reset);
    end
  end

  // ==========================================================================
  // Events to the register block
  // ==========================================================================

  // A pass cancelled by lite_reset ends without a done. A core reset ends
  // every busy phase with an error instead of a done.
  assign event_now[SEL]   = rst_n & sel_done & phase_busy[SEL];
  assign event_now[MAP]   = rst_n & map_done & phase_busy[MAP];
  assign event_now[MATCH] = rst_n & match_done & phase_busy[MATCH] & ~lite_reset;
  assign event_now[3]     = refused | (reset_begin & (|phase_busy));

  // The toggles restart with the register block. Events during its reset are
  // kept and sent once the reset has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pending <= '0;
    end else if (lite_reset) begin
      event_pending <= event_pending | event_now;
    end else begin
      event_pending <= '0;
    end
  end

  assign event_all  = event_now | event_pending;
  assign event_send = event_all & ~event_recent;

  // The register block samples the toggles on every second clk edge, so two
  // changes of one toggle in successive cycles would cancel. An event in the
  // cycle after its toggle changed is merged into that change, which sets the
  // same IRQ_STATUS bit.
  always_ff @(posedge clk) begin
    if (lite_reset) begin
      done_toggle  <= '0;
      error_toggle <= 1'b0;
      event_recent <= '0;
    end else begin
      done_toggle  <= done_toggle ^ event_send[2:0];
      error_toggle <= error_toggle ^ event_send[3];
      event_recent <= event_send;
    end
  end

  // ==========================================================================
  // Pass timer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_cycles <= '0;
    end else if (match_start) begin
      pass_cycles <= '0;
    end else if (phase_busy[MATCH]) begin
      pass_cycles <= pass_cycles + 32'd1;
    end
  end

endmodule
