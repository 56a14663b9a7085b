// Isolation enable check

// The top's constraints give the paths from the isolation registers through
// the clamps two cycles. That holds while a clamp enable changes only with
// its plane quiet: in the cycle after the change every qualifier that the
// plane drives stands at its clamped value and no transfer into the plane
// is offered, so no receiver acts on a clamped output that is still
// settling. A change that a core reset forces is timed as a reset.
module nif_iso_check (
  input logic       clk,
  input logic       core_rst_n,
  input logic [3:0] iso_en,
  input logic [3:0] plane_active,
  input logic [3:0] plane_offered
);

  logic [3:0] iso_before = '0;
  logic       reset_before = 1'b0;
  int         changes = 0;

  always_ff @(posedge clk) begin
    iso_before <= iso_en;
    reset_before <= core_rst_n;
    if (core_rst_n && reset_before) begin
      for (int p = 0; p < 4; p++) begin
        if (iso_en[p] !== iso_before[p]) begin
          changes++;
          assert (plane_active[p] === 1'b0 && plane_offered[p] === 1'b0)
            else $error("iso_check: clamp enable of plane %0d changed to %b with the plane active (%b) or a transfer offered (%b)",
                        p, iso_en[p], plane_active[p], plane_offered[p]);
        end
      end
    end
  end

  final $display("iso_check: %0d clamp enable changes checked", changes);

endmodule

bind nif_top nif_iso_check u_iso_check (
  .clk           (clk),
  .core_rst_n    (core_rst_n),
  .iso_en        (iso_en),
  .plane_active  ({plane3_xr_valid | plane3_ptr_drain_active | plane3_ptr_array_busy | plane3_ptr_done_valid |
                   plane3_reg_rvalid | plane3_pb_tx_valid | plane3_ac_valid | !plane3_sts_idle,
                   plane2_xr_valid | plane2_ptr_drain_active | plane2_ptr_array_busy | plane2_ptr_done_valid |
                   plane2_reg_rvalid | plane2_pb_tx_valid | plane2_ac_valid | !plane2_sts_idle,
                   plane1_xr_valid | plane1_ptr_drain_active | plane1_ptr_array_busy | plane1_ptr_done_valid |
                   plane1_reg_rvalid | plane1_pb_tx_valid | plane1_ac_valid | !plane1_sts_idle,
                   plane0_xr_valid | plane0_ptr_drain_active | plane0_ptr_array_busy | plane0_ptr_done_valid |
                   plane0_reg_rvalid | plane0_pb_tx_valid | plane0_ac_valid | !plane0_sts_idle}),
  .plane_offered ({cmd_valid[3] | xw_valid[3] | pb3_rx_valid,
                   cmd_valid[2] | xw_valid[2] | pb2_rx_valid,
                   cmd_valid[1] | xw_valid[1] | pb1_rx_valid,
                   cmd_valid[0] | xw_valid[0] | pb0_rx_valid})
);
