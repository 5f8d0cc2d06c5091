// Port rules around the top-level testbench: the decoder port after a closing word, the
// closing word alone at a launch, and scan_out tied to 0 in the RTL
`timescale 1ns/1ps

module fld_top_port_rules_tb;

  fld_top_tb tb ();

  // Last word presented
  logic [63:0] word_data = '0;
  logic word_last = 1'b0;
  logic word_abort = 1'b0;

  logic phase_before = 1'b0;
  logic closing_before = 1'b0;
  int closing_taken = 0;
  int edges_after_closing = 0;
  int edges_idle = 0;
  int violations = 0;

  // Slot on the decoder port before the current dclk2 edge
  logic valid_before = 1'b0;
  logic [3:0] slot_before = '0;
  logic [1:0] sector_before = '0;
  int launch_closings = 0;

  // scan_out at other than 0
  int scan_out_seen = 0;

  // Check the held word on every dclk2 edge, seen as a dec_phase toggle at the dclk negedge.
  // The word is compared on dec_data, dec_last and dec_abort only, since dec_slot and
  // dec_sector may move to the next slot while dec_valid is 0.
  always @(negedge tb.dclk) begin
    if (!tb.rst_n || tb.scan_mode) begin
      word_data = '0;
      word_last = 1'b0;
      word_abort = 1'b0;
      closing_before = 1'b0;
      valid_before = 1'b0;
      slot_before = '0;
      sector_before = '0;
    end else if (tb.dut.dec_phase !== phase_before) begin
      if (tb.dut.dec_valid) begin
        word_data = tb.dut.dec_data;
        word_last = tb.dut.dec_last;
        word_abort = tb.dut.dec_abort;
      end else begin
        edges_idle++;
        if (closing_before) begin
          closing_taken++;
          $display("run: closing word of slot %0d sector %0d accepted at %0.3f ns", tb.dut.dec_slot,
                   tb.dut.dec_sector, $realtime);
        end
        if (word_abort)
          edges_after_closing++;
        if (tb.dut.dec_data !== word_data || tb.dut.dec_last !== word_last || tb.dut.dec_abort !== word_abort) begin
          violations++;
          tb.fail($sformatf("dec_valid 0 with data 0x%016h last %b abort %b, the last word was data 0x%016h last %b abort %b",
                            tb.dut.dec_data, tb.dut.dec_last, tb.dut.dec_abort, word_data, word_last, word_abort));
          word_data = tb.dut.dec_data;
          word_last = tb.dut.dec_last;
          word_abort = tb.dut.dec_abort;
        end
      end
      closing_before = tb.dut.dec_valid && tb.dut.dec_last && tb.dut.dec_abort;

      // A closing word on the edge that moves the port to a new slot answers a source found
      // inactive at the launch: a slot that starts streaming first moves dec_slot and
      // dec_sector with dec_valid at 0
      if (closing_before && !valid_before
          && {tb.dut.dec_slot, tb.dut.dec_sector} !== {slot_before, sector_before}) begin
        launch_closings++;
        $display("run: closing word alone at the launch of slot %0d sector %0d at %0.3f ns",
                 tb.dut.dec_slot, tb.dut.dec_sector, $realtime);
      end
      valid_before = tb.dut.dec_valid;
      slot_before = tb.dut.dec_slot;
      sector_before = tb.dut.dec_sector;
    end
    phase_before = tb.dut.dec_phase;
  end

  // The RTL ties every scan_out to 0, the partitions' included; the flow stitches the chains
  always @(negedge tb.dclk or negedge tb.scan_clk) begin
    if (tb.scan_out !== 10'h000) begin
      if (scan_out_seen == 0)
        tb.fail($sformatf("scan_out %b, the RTL ties it to 0", tb.scan_out));
      scan_out_seen++;
    end
  end

  // Report after the bench has given its verdict. A change and a scan_out at other than 0
  // are already counted there, but a run without a closing word, or with +launch_closing
  // and no closing word alone at a launch, can only fail here.
  final begin
    $display("run: port rules: %0d dclk2 edges with dec_valid 0, %0d of them after a closing word, %0d closing words accepted, %0d words changed, %0d closing words alone at a launch, %0d clock edges with scan_out not 0",
             edges_idle, edges_after_closing, closing_taken, violations, launch_closings, scan_out_seen);
    if (closing_taken == 0)
      $display("BENCH FAIL (port rules: the run accepted no closing word)");
    if ($test$plusargs("launch_closing") && launch_closings == 0)
      $display("BENCH FAIL (port rules: no closing word alone at a launch)");
  end

endmodule
