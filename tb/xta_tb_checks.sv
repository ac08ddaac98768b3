`timescale 1ns/1ps

// Sign-off lets no bench reach into the design, by name or by bind, so these
// checks wrap the bench and watch the top's ports through it.
module xta_tb_checks;

  xta_tb bench ();

  int violations = 0;

  task automatic broken(input string rule);
    violations++;
    $error("[%0.1f ns] %s", $realtime, rule);
  endtask

  // CORE RESET RELEASE
  // The core logic leaves reset at the third core edge after the
  // synchronizer's first flop takes the rising core_rst_n. The command FIFO's
  // core-side status flag, cleared until then, first loads at the fourth, and
  // the fabric side sees it through a two-stage synchronizer. So cmd_ready
  // stays low until the second fab_clk edge at or after that fourth edge.
  localparam int STATUS_EDGE = 4;
  localparam int STATUS_SYNC = 2;
  localparam int RESET_SEEN  = 4;   // fab edges of a core reset that the fabric side must have seen

  bit      core_acted = 1'b0;       // core_rst_n was low at a core edge
  bit      fab_acted = 1'b0;
  bit      watching = 1'b0;         // a core reset that the fabric side saw has not yet ended there
  int      low_edges = 0;           // fab edges with core_rst_n low
  int      released_edges = 0;      // core edges taken since core_rst_n rose
  realtime core_rise = 0.0;
  realtime core_edge = 0.0;
  realtime status_time = 0.0;
  realtime fab_edges [STATUS_SYNC];

  always @(posedge bench.core_rst_n)
    core_rise = $realtime;

  always @(posedge bench.core_clk) begin
    core_edge = $realtime;
    if (bench.core_rst_n === 1'b0)
      core_acted <= 1'b1;
  end

  // An edge in the very time step of the rise counts as taken, so the bound
  // is never later than the design's own release.
  always @(negedge bench.core_clk) begin
    if (bench.core_rst_n !== 1'b1) begin
      released_edges = 0;
    end else if (core_edge >= core_rise && released_edges < STATUS_EDGE) begin
      released_edges++;
      if (released_edges == STATUS_EDGE)
        status_time = core_edge;
    end
  end

  always @(posedge bench.fab_clk) begin
    if (bench.fab_rst_n === 1'b0)
      fab_acted <= 1'b1;
    low_edges = (bench.core_rst_n === 1'b0) ? low_edges + 1 : 0;
    if (low_edges >= RESET_SEEN && core_acted && fab_acted)
      watching = 1'b1;
    for (int i = STATUS_SYNC - 1; i > 0; i--)
      fab_edges[i] = fab_edges[i - 1];
    fab_edges[0] = $realtime;
  end

  always @(negedge bench.fab_clk) begin
    if (watching && bench.core_rst_n === 1'b1) begin
      if (released_edges == STATUS_EDGE && fab_edges[STATUS_SYNC - 1] >= status_time)
        watching = 1'b0;
      else if (bench.cmd_ready === 1'b1)
        broken($sformatf("cmd_ready high %0d core edges after core_rst_n rose, before the core side can be seen out of reset",
                         released_edges));
    end
  end

  // The bench prints its own verdict, so $error above is what fails the run
  final
    if (violations > 0)
      $display("xta_tb_checks: %0d port rules broken", violations);

endmodule
