`timescale 1ns/1ps

module macro_clock_monitor #(
  parameter string MACRO = "macro"
) (
  input logic macro_clk,
  input logic ce_in,
  input logic we_in
);

  localparam int SHOWN = 5;

  // block clock, scan enable and reset of the bench
  logic clk;
  logic scan_en;
  logic rst_n;

  assign clk = rtx_port_tb.clk;
  assign scan_en = rtx_port_tb.scan_en;
  assign rst_n = rtx_port_tb.rst_n;

  // values at the start of the time step
  logic [3:0] controls;
  logic [3:0] controls_last;
  logic [3:0] controls_before;
  realtime controls_time = -1.0;

  assign controls = {clk, scan_en, we_in, ce_in};

  // In a netlist the flops can update ce_in in the same time step as the clock edge, before or
  // after this monitor wakes up, so every check reads the controls as they stood before the step.
  always @(controls) begin
    if ($realtime != controls_time)
      controls_before = controls_last;
    controls_last = controls;
    controls_time = $realtime;
  end

  function automatic logic [3:0] settled();
    return $realtime == controls_time ? controls_before : controls_last;
  endfunction

  // judged from the end of the first reset on
  bit judging = 0;

  always @(posedge rst_n) begin
    if ($realtime > 0.0)
      judging = 1;
  end

  // counts
  longint cycles = 0;
  longint edges = 0;
  longint reads = 0;
  longint writes = 0;
  int wasted = 0;
  int lost = 0;
  int extra = 0;
  int stray = 0;
  int unknown = 0;

  string here;

  initial
    here = $sformatf("%m");

  // with the time and the bench's cycle of the clk edge
  function automatic void show(int count, string kind, realtime at, int cycle, string what);
    if (count <= SHOWN)
      $display("macro clocks: %s at %0.3f ns (cycle %0d, %s): %s in %s", kind, at, cycle, rtx_port_model_pkg::test_step,
               what, here);
  endfunction

  // free clock edges
  bit access_due = 0;
  realtime access_time = 0.0;
  int access_cycle = 0;
  realtime edge_time = -1.0;
  int window_edges = 0;

  always @(posedge clk) begin
    logic scan;
    logic write;
    logic enable;
    {scan, write, enable} = settled();
    access_due = 0;
    if (judging) begin
      cycles++;
      if ($isunknown(scan) || (!scan && $isunknown(enable)) || (!scan && enable && $isunknown(write))) begin
        unknown++;
        show(unknown, "unknown enable", $realtime, rtx_port_model_pkg::cycle,
             $sformatf("ce_in %b, we_in %b, scan_en %b", enable, write, scan));
      end else if (!scan && enable) begin
        access_due = 1;
        access_time = $realtime;
        access_cycle = rtx_port_model_pkg::cycle;
        if (write)
          writes++;
        else
          reads++;
      end
    end
  end

  // the edge that follows each free clock edge lands before the falling edge
  always @(negedge clk) begin
    if (judging) begin
      if (access_due && edge_time < access_time) begin
        lost++;
        show(lost, "lost access", access_time, access_cycle, "ce_in 1 and scan_en 0 at the clk edge, no macro clock edge");
      end
      if (window_edges > 1) begin
        extra++;
        show(extra, "extra edge", $realtime, rtx_port_model_pkg::cycle,
             $sformatf("%0d macro clock edges in one clk cycle", window_edges));
      end
    end
    access_due = 0;
    window_edges = 0;
  end

  // macro clock edges
  always @(posedge macro_clk) begin
    logic [3:0] held;
    held = settled();
    if (judging) begin
      if (macro_clk !== 1'b1) begin
        unknown++;
        show(unknown, "unknown clock", $realtime, rtx_port_model_pkg::cycle,
             $sformatf("macro clock went to %b", macro_clk));
      end else begin
        edges++;
        window_edges++;
        edge_time = $realtime;
        if (!(clk === 1'b1 && held[3] === 1'b0)) begin
          stray++;
          show(stray, "stray edge", $realtime, rtx_port_model_pkg::cycle,
               "macro clock rose away from a rising edge of clk");
        end
        if (held[0] === 1'b0 && held[2] === 1'b0) begin
          wasted++;
          show(wasted, "wasted edge", $realtime, rtx_port_model_pkg::cycle,
               "macro clock rose with ce_in 0 and scan_en 0");
        end
      end
    end
  end

  // the script parses this line, with the path last because a netlist path can hold spaces
  final begin
    $write("macro clocks: summary macro=%s judged=%0d cycles=%0d edges=%0d reads=%0d writes=%0d ",
           MACRO, judging, cycles, edges, reads, writes);
    $display("wasted=%0d lost=%0d extra=%0d stray=%0d unknown=%0d in %s", wasted, lost, extra, stray, unknown, here);
  end

endmodule

bind fakeram_256x64 macro_clock_monitor #(.MACRO("fakeram_256x64")) u_clock_monitor (
  .macro_clk (clk),
  .ce_in     (ce_in),
  .we_in     (we_in)
);

bind fakeram7_256x34 macro_clock_monitor #(.MACRO("fakeram7_256x34")) u_clock_monitor (
  .macro_clk (clk),
  .ce_in     (ce_in),
  .we_in     (we_in)
);
