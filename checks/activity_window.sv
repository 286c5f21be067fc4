// ============================================================================
// activity_window.sv : SAIF dump over one phase of the workload
// ============================================================================

module activity_window (
  input logic        clk,
  input logic        lite_clk,
  input logic        s_axil_awvalid,
  input logic        s_axil_awready,
  input logic [11:0] s_axil_awaddr,
  input logic        s_axil_wvalid,
  input logic        s_axil_wready,
  input logic [31:0] s_axil_wdata,
  input logic        irq
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [11:0] CTRL_ADDRESS = 12'h004;

  string       phase;
  string       path;
  logic [31:0] start_bit;
  bit          enabled;
  bit          open;
  bit          address_taken;
  bit          data_taken;
  logic [11:0] address;
  logic [31:0] data;
  longint      cycles;
  logic        irq_before;

  // Phase and its start bit in CTRL
  initial begin
    enabled   = $value$plusargs("activity_window=%s", phase) && $value$plusargs("activity_file=%s", path);
    start_bit = 32'h0;
    if (enabled) begin
      case (phase)
        "select": start_bit = 32'h1;
        "map":    start_bit = 32'h2;
        "match":  start_bit = 32'h4;
        default:  $fatal(1, "ACTIVITY unknown phase %s", phase);
      endcase
    end
  end

  // Opens at the CTRL write that starts the phase
  always @(posedge lite_clk) begin
    if (enabled && !open) begin
      if (s_axil_awvalid && s_axil_awready) begin
        address_taken = 1'b1;
        address       = s_axil_awaddr;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_taken = 1'b1;
        data       = s_axil_wdata;
      end
      if (address_taken && data_taken) begin
        address_taken = 1'b0;
        data_taken    = 1'b0;
        if (address == CTRL_ADDRESS && (data & start_bit) != 0) begin
          open   = 1'b1;
          cycles = 0;
          $display("ACTIVITY open %s at %0d ps", phase, $time);
          $dumpfile(path);
          $dumpvars(0, yangqin_lom_tb.dut);
        end
      end
    end
  end

  // Closes at the rise of irq, which the phase's done bit raises. The run
  // stops there, since a SAIF dump is written only at the end of a run.
  always @(posedge clk) begin
    if (open) begin
      cycles <= cycles + 1;
      if (irq === 1'b1 && irq_before !== 1'b1) begin
        $display("ACTIVITY close %s at %0d ps after %0d clk cycles", phase, $time, cycles);
        $finish;
      end
    end
    irq_before <= irq;
  end

endmodule

bind yangqin_lom activity_window u_activity_window (.*);
