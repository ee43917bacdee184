// Line reset in the partition's core domain

`timescale 1ns/1ps

// The core domain's view of the line reset: the flush of staging, selection
// and egress, and the line reset input of the port control. A renamed
// signal stops the build, so the check cannot pass without them.
`define LINE_RESET_FLUSH bench.dut.flush
`define LINE_RESET_CONTROL bench.dut.u_port_control.line_reset_n

module scp_port_line_reset_tb;

  localparam int FOLLOW_EDGES = 4;

  scp_port_tb bench ();

  realtime core_rise = -1.0;
  int flush_moves = 0;
  int control_moves = 0;

  always @(posedge bench.core_clk) begin
    core_rise = $realtime;
  end

  // Each may change only in the time step of a rising core_clk edge
  always @(`LINE_RESET_FLUSH) begin
    flush_moves++;
    if (bench.judge && $realtime != core_rise) begin
      bench.fail($sformatf("flush became %b %0.3f ns after the last core_clk edge, between edges", `LINE_RESET_FLUSH,
                           $realtime - core_rise));
    end
  end

  always @(`LINE_RESET_CONTROL) begin
    control_moves++;
    if (bench.judge && $realtime != core_rise) begin
      bench.fail($sformatf("the port control's line reset became %b %0.3f ns after the last core_clk edge, between edges",
                           `LINE_RESET_CONTROL, $realtime - core_rise));
    end
  end

  // Both must follow line_rst_n within a few edges
  always @(negedge bench.line_rst_n) begin
    if (bench.judge) begin
      repeat (FOLLOW_EDGES) @(posedge bench.core_clk);
      #0.001;
      if (`LINE_RESET_FLUSH !== 1'b1 || `LINE_RESET_CONTROL !== 1'b0) begin
        bench.fail($sformatf("flush %b and the port control's line reset %b %0d core edges into a line reset",
                             `LINE_RESET_FLUSH, `LINE_RESET_CONTROL, FOLLOW_EDGES));
      end else begin
        $display("%0.3f ns: line reset seen in the core domain, %0d and %0d changes so far", $realtime, flush_moves,
                 control_moves);
      end
    end
  end

endmodule
