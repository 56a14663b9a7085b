// Reset of the netlist from an unknown state

`timescale 1ns/1ps

module reset_x_tb;

  // The core clock's period comes from the make file (+period_ns), so that
  // the netlist runs at the period of the release being built
  function automatic real clock_period_ns();
    real period;
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0)
      $fatal(1, "no +period_ns= given");
    return period;
  endfunction

  real PERIOD_NS = clock_period_ns();
  localparam int UNKNOWN_CYCLES = 8;
  localparam int HELD_CYCLES = 16;
  localparam int WATCH_CYCLES = 400;

  `include "nif_top_signals.svh"
  `include "outputs.svh"

  int    failures = 0;
  int    watched_cycles = 0;
  int    data_unknown_cycles = 0;
  string data_unknown = "";

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // print each failure the first time it is seen
  int repeats [string];

  function automatic void fail(string text);
    failures++;
    if (repeats.exists(text)) repeats[text]++;
    else begin
      repeats[text] = 0;
      if (repeats.num() <= 60) $display("FAIL %.1f ns: %s", $realtime, text);
    end
  endfunction

  // look at every output a quarter cycle before each rising edge
  task automatic watch(int cycles, string phase);
    string unknown;
    int bad_cycles;
    bad_cycles = 0;
    repeat (cycles) begin
      @(posedge clk);
      #(PERIOD_NS * 0.75);
      watched_cycles++;
      unknown = unknown_control_outputs();
      if (unknown != "") begin
        bad_cycles++;
        fail($sformatf("%s: unknown control outputs:%s", phase, unknown));
      end
      unknown = unknown_outputs();
      if (unknown != "") begin
        data_unknown_cycles++;
        data_unknown = unknown;
      end
    end
    if (bad_cycles > 0) $display("reset: %s: control outputs unknown in %0d of %0d cycles", phase, bad_cycles, cycles);
  endtask

  initial begin
    // every input known, the resets released and the rail off
    por_n = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pwr_sw_ack = 1'b0;
    ca_valid = 1'b0;
    ca_data = '0;
    dqi_valid = 1'b0;
    dqi_data = '0;
    dqo_ready = 1'b1;
    {axi_awvalid, axi_awaddr, axi_awprot, axi_wvalid, axi_wdata, axi_wstrb} = '0;
    {axi_arvalid, axi_araddr, axi_arprot} = '0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    {pb0_tx_ready, pb0_rx_valid, pb0_rx_kind, pb0_rx_data, ac0_ready, ac0_busy} = '0;
    {pb1_tx_ready, pb1_rx_valid, pb1_rx_kind, pb1_rx_data, ac1_ready, ac1_busy} = '0;
    {pb2_tx_ready, pb2_rx_valid, pb2_rx_kind, pb2_rx_data, ac2_ready, ac2_busy} = '0;
    {pb3_tx_ready, pb3_rx_valid, pb3_rx_kind, pb3_rx_data, ac3_ready, ac3_busy} = '0;
    $display("reset: nif_top netlist, four states, timing off, clk %.3f ns, every register unknown", PERIOD_NS);

    // Run the clock from the unknown state first, so that the reset has
    // to clear what that state spread.
    repeat (UNKNOWN_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    $display("reset: %0d cycles without reset, unknown control outputs:%s", UNKNOWN_CYCLES,
             unknown_control_outputs());

    // hold every reset long enough for the synchronizers, then look
    por_n = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (HELD_CYCLES) @(posedge clk);
    $display("reset: por_n, rst_n and axi_rst_n low for %0d cycles", HELD_CYCLES);
    watch(8, "resets held");

    // release por_n first, then the core and AXI resets
    #(PERIOD_NS / 4.0);
    por_n = 1'b1;
    $display("reset: por_n released");
    watch(8, "after por_n");
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("reset: rst_n and axi_rst_n released");
    watch(WATCH_CYCLES, "after every reset");

    if (data_unknown_cycles > 0)
      $display("reset: outputs unknown in %0d of the %0d cycles, in the last of them:%s", data_unknown_cycles,
               watched_cycles, data_unknown);
    $display("reset: in the last cycle pwr_sw_req %b, pb0_flush %b, ca_ready %b", pwr_sw_req, pb0_flush, ca_ready);

    if (failures == 0)
      $display("RESET PASS: %0d control outputs known from %0d cycles into the reset to %0d cycles after it",
               CONTROL_OUTPUTS, HELD_CYCLES, WATCH_CYCLES);
    else begin
      $display("RESET FAIL: %0d failures", failures);
      $error("four-state reset failed");
    end
    $finish;
  end

endmodule
