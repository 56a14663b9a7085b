// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam real PERIOD_NS = 40.0;
  localparam int CHECKED_BITS = 256;

  `include "nif_top_signals.svh"
  `include "clamps.svh"

  // clamp enables as the power controller drives them
  wire [3:0] iso_en = {dut.\u_power_ctrl.u_iso_force3 .Y, dut.\u_power_ctrl.u_iso_force2 .Y,
                       dut.\u_power_ctrl.u_iso_force1 .Y, dut.\u_power_ctrl.u_iso_force0 .Y};

  int   length [CHAINS];
  int   longest;
  int   shifts;
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];
  int   failures = 0;
  bit   watching = 1'b0;
  logic [31:0] rng = 32'h2545_F491;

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

  function automatic logic next_bit();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng[7];
  endfunction

  function automatic string chain_name(int chain);
    if (chain < 4) return $sformatf("top chain %0d", chain);
    return $sformatf("plane %0d chain %0d", (chain - 4) / 4, chain % 4);
  endfunction

  // the shift count after which the whole pattern came out, or -1
  function automatic int fitting_length(int chain);
    bit fits;
    for (int l = 1; l <= shifts - CHECKED_BITS / 2; l++) begin
      fits = 1;
      for (int t = l; t < shifts && fits; t++)
        if (seen[chain][t] !== sent[chain][t - l]) fits = 0;
      if (fits) return l;
    end
    return -1;
  endfunction

  // Test mode must hold the switch request high and every clamp open for
  // the whole shift, also between clock edges.
  function automatic void check_test_mode();
    if (pwr_sw_req !== 1'b1) fail($sformatf("pwr_sw_req is %b", pwr_sw_req));
    if (iso_en !== 4'b0000) fail($sformatf("iso_en of planes 3 to 0 is %b", iso_en));
    if (clamp_enable !== '0)
      for (int i = 0; i < CLAMPS; i++)
        if (clamp_enable[i] !== 1'b0) begin
          fail($sformatf("clamp of %s has its enable at %b", clamp_name[i], clamp_enable[i]));
          break;
        end
  endfunction

  always @(pwr_sw_req or iso_en or clamp_enable)
    if (watching) check_test_mode();

  initial begin
    int first_known;
    int fitted;
    bit chain_ok;
    string name;

    // chain lengths from the layout's scan reports
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        fail($sformatf("no length given for chain %0d", c));
        length[c] = 0;
      end
      if (length[c] > longest) longest = length[c];
    end
    shifts = longest + CHECKED_BITS;
    $display("scan: %0d chains, the longest %0d registers, %0d shifts at %.0f ns", CHAINS, longest, shifts,
             PERIOD_NS);

    // shift mode with every reset released
    por_n = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    pwr_sw_ack = 1'b1;
    ca_valid = 1'b0;
    ca_data = '0;
    dqi_valid = 1'b0;
    dqi_data = '0;
    dqo_ready = 1'b0;
    {axi_awvalid, axi_awaddr, axi_awprot, axi_wvalid, axi_wdata, axi_wstrb} = '0;
    {axi_bready, axi_arvalid, axi_araddr, axi_arprot, axi_rready} = '0;
    {pb0_tx_ready, pb0_rx_valid, pb0_rx_kind, pb0_rx_data, ac0_ready, ac0_busy} = '0;
    {pb1_tx_ready, pb1_rx_valid, pb1_rx_kind, pb1_rx_data, ac1_ready, ac1_busy} = '0;
    {pb2_tx_ready, pb2_rx_valid, pb2_rx_kind, pb2_rx_data, ac2_ready, ac2_busy} = '0;
    {pb3_tx_ready, pb3_rx_valid, pb3_rx_kind, pb3_rx_data, ac3_ready, ac3_busy} = '0;
    #1;
    watching = 1'b1;

    // Before rising edge t the outputs show the state after t shifts, so
    // bit t - length is due there once t reaches the chain's length.
    for (int t = 0; t < shifts; t++) begin
      if (t > 0) @(negedge clk);
      check_test_mode();
      for (int c = 0; c < CHAINS; c++) begin
        seen[c].push_back(scan_out[c]);
        sent[c].push_back(next_bit());
        scan_in[c] = sent[c][t];
      end
      if (t % 200 == 0) $display("scan: %0d of %0d shifts", t, shifts);
    end
    @(negedge clk);
    watching = 1'b0;

    // where the pattern came out, and whether it came out whole
    for (int c = 0; c < CHAINS; c++) begin
      first_known = -1;
      for (int t = 0; t < shifts && first_known < 0; t++)
        if (!$isunknown(seen[c][t])) first_known = t;
      fitted = fitting_length(c);
      chain_ok = length[c] > 0 && first_known == length[c] && fitted == length[c];
      name = chain_name(c);
      while (name.len() < 15) name = {name, " "};
      $display("scan: chain %2d  %s  report %4d  known after %4d  pattern after %4d shifts  %s", c, name,
               length[c], first_known, fitted, chain_ok ? "pass" : "FAIL");
      if (!chain_ok)
        fail($sformatf("chain %0d (%s) is not a chain of %0d registers", c, chain_name(c), length[c]));
    end

    if (failures == 0) $display("SCAN PASS: %0d chains shifted their pattern after exactly their length", CHAINS);
    else begin
      $display("SCAN FAIL: %0d failures", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
