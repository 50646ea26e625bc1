// ============================================================================
// klt_tb_index_checks.sv : array index ranges inside the block
// ============================================================================

`timescale 1ns/1ps

// These checks read the block's internal names, which the sign-off bench
// may not do and which no netlist keeps. The file is therefore listed in
// tb/files.f only, and is bound into the bench top from here.
module klt_tb_index_checks;

  // ==========================================================================
  // Checked indices
  // ==========================================================================

  localparam int CHECKS = 14;

  // Code of ST_DONE in the template unit's state type
  localparam logic [2:0] TEMPLATE_DONE = 3'd4;

  localparam string NAMES [CHECKS] = '{
    "req_skid_write",
    "req_skid_read",
    "fill_skid_write",
    "fill_skid_read",
    "fill_block",
    "origin_write_slot",
    "origin_read_slot",
    "allocate_slot",
    "issue_pick",
    "issue_slot",
    "update_slot",
    "retire_pick",
    "feature_read_slot",
    "template_slot"
  };

  function automatic int entries(input int check);
    return check < 5 ? 3 : 14;
  endfunction

  function automatic logic [3:0] index(input int check);
    case (check)
      0       : return 4'(kokkola_klt_tb.dut.req_skid_write);
      1       : return 4'(kokkola_klt_tb.dut.req_skid_read);
      2       : return 4'(kokkola_klt_tb.dut.fill_skid_write);
      3       : return 4'(kokkola_klt_tb.dut.fill_skid_read);
      4       : return 4'(kokkola_klt_tb.dut.u_fill_ingress.block);
      5       : return kokkola_klt_tb.dut.u_window_gather.win_origin_slot;
      6       : return kokkola_klt_tb.dut.u_window_gather.s3_slot;
      7       : return kokkola_klt_tb.dut.u_scheduler.allocate_slot;
      8       : return kokkola_klt_tb.dut.u_scheduler.issue_pick;
      9       : return kokkola_klt_tb.dut.u_scheduler.issue_slot;
      10      : return kokkola_klt_tb.dut.u_scheduler.upd_slot;
      11      : return kokkola_klt_tb.dut.u_scheduler.retire_pick;
      12      : return kokkola_klt_tb.dut.u_translation_update.slot;
      default : return kokkola_klt_tb.dut.u_template_unit.slot;
    endcase
  endfunction

  function automatic logic used(input int check);
    case (check)
      0       : return kokkola_klt_tb.dut.req_push;
      1       : return kokkola_klt_tb.dut.req_head_valid;
      2       : return kokkola_klt_tb.dut.fill_push;
      3       : return kokkola_klt_tb.dut.fill_head_valid;
      4       : return kokkola_klt_tb.dut.u_fill_ingress.emit_word || kokkola_klt_tb.dut.u_fill_ingress.store_row;
      5       : return kokkola_klt_tb.dut.u_window_gather.win_origin_valid;
      6       : return kokkola_klt_tb.dut.u_window_gather.s3_valid;
      7       : return kokkola_klt_tb.dut.u_scheduler.allocate;
      8       : return !kokkola_klt_tb.dut.u_scheduler.issue_take;
      9       : return kokkola_klt_tb.dut.u_scheduler.issue_valid;
      10      : return kokkola_klt_tb.dut.u_scheduler.upd_valid;
      11      : return kokkola_klt_tb.dut.u_scheduler.retire_load;
      12      : return kokkola_klt_tb.dut.u_translation_update.busy && kokkola_klt_tb.dut.u_translation_update.phase == 4'd0;
      default : return kokkola_klt_tb.dut.u_template_unit.state == TEMPLATE_DONE && !kokkola_klt_tb.dut.u_template_unit.ill;
    endcase
  endfunction

  // ==========================================================================
  // Range checks
  // ==========================================================================

  // An unknown use counts as a use and an unknown index as out of range.
  // Nothing is judged before the first reset has acted or while the
  // block's own reset is active.
  int failures [CHECKS];

  initial
    for (int check = 0; check < CHECKS; check++)
      failures[check] = 0;

  always @(posedge kokkola_klt_tb.core_strobe) begin
    if (kokkola_klt_tb.traffic_on && kokkola_klt_tb.dut.rst_n === 1'b1) begin
      for (int check = 0; check < CHECKS; check++) begin
        if (used(check) !== 1'b0 && (index(check) < 4'(entries(check))) !== 1'b1) begin
          failures[check]++;
          if (failures[check] <= 4) begin
            kokkola_klt_tb.fail($sformatf("INDEX FAIL %s: index %0d with %0d entries",
                                          NAMES[check], index(check), entries(check)));
            $error("INDEX FAIL %s: index %0d with %0d entries at core cycle %0d",
                   NAMES[check], index(check), entries(check), kokkola_klt_tb.core_cycle);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Planted index
  // ==========================================================================

  // +plant_index=NAME forces the register or net behind that index to the
  // first value past the end for one cycle in which it is used, then ends
  // the run 20 cycles later.
  string plant_name = "";
  int    plant      = -1;

  task automatic plant_force(input int check);
    case (check)
      0       : force kokkola_klt_tb.dut.req_skid_write = 2'd3;
      1       : force kokkola_klt_tb.dut.req_skid_read = 2'd3;
      2       : force kokkola_klt_tb.dut.fill_skid_write = 2'd3;
      3       : force kokkola_klt_tb.dut.fill_skid_read = 2'd3;
      4       : force kokkola_klt_tb.dut.u_fill_ingress.block = 2'd3;
      5       : force kokkola_klt_tb.dut.u_fill_ingress.fill_slot = 4'd14;
      6       : force kokkola_klt_tb.dut.u_grid_interp.s3_slot = 4'd14;
      7       : force kokkola_klt_tb.dut.u_scheduler.allocate_slot = 4'd14;
      8       : force kokkola_klt_tb.dut.u_scheduler.issue_pick = 4'd14;
      9       : force kokkola_klt_tb.dut.u_scheduler.issue_slot = 4'd14;
      10      : force kokkola_klt_tb.dut.u_translation_update.upd_slot = 4'd14;
      11      : force kokkola_klt_tb.dut.u_scheduler.retire_pick = 4'd14;
      12      : force kokkola_klt_tb.dut.u_translation_update.slot = 4'd14;
      default : force kokkola_klt_tb.dut.u_template_unit.slot = 4'd14;
    endcase
  endtask

  task automatic plant_release(input int check);
    case (check)
      0       : release kokkola_klt_tb.dut.req_skid_write;
      1       : release kokkola_klt_tb.dut.req_skid_read;
      2       : release kokkola_klt_tb.dut.fill_skid_write;
      3       : release kokkola_klt_tb.dut.fill_skid_read;
      4       : release kokkola_klt_tb.dut.u_fill_ingress.block;
      5       : release kokkola_klt_tb.dut.u_fill_ingress.fill_slot;
      6       : release kokkola_klt_tb.dut.u_grid_interp.s3_slot;
      7       : release kokkola_klt_tb.dut.u_scheduler.allocate_slot;
      8       : release kokkola_klt_tb.dut.u_scheduler.issue_pick;
      9       : release kokkola_klt_tb.dut.u_scheduler.issue_slot;
      10      : release kokkola_klt_tb.dut.u_translation_update.upd_slot;
      11      : release kokkola_klt_tb.dut.u_scheduler.retire_pick;
      12      : release kokkola_klt_tb.dut.u_translation_update.slot;
      default : release kokkola_klt_tb.dut.u_template_unit.slot;
    endcase
  endtask

  // The force is applied just after a falling edge, so the strobe and the
  // next rising edge both see it.
  initial begin
    longint start;
    if ($value$plusargs("plant_index=%s", plant_name)) begin
      for (int check = 0; check < CHECKS; check++)
        if (NAMES[check] == plant_name)
          plant = check;
      if (plant < 0) begin
        $error("INDEX PLANT %s is not a checked index", plant_name);
        $finish;
      end
      wait (kokkola_klt_tb.traffic_on);
      start = kokkola_klt_tb.core_cycle;
      do begin
        @(negedge kokkola_klt_tb.core_clk);
        #0.001;
      end while (used(plant) !== 1'b1 && kokkola_klt_tb.core_cycle - start < 50000);
      if (used(plant) !== 1'b1) begin
        $error("INDEX PLANT %s: no cycle uses the index", plant_name);
        $finish;
      end
      $display("INDEX PLANT %s at core cycle %0d", plant_name, kokkola_klt_tb.core_cycle);
      plant_force(plant);
      @(negedge kokkola_klt_tb.core_clk);
      #0.001;
      plant_release(plant);
      repeat (20) @(negedge kokkola_klt_tb.core_clk);
      $display("INDEX PLANT %s: run ended", plant_name);
      $finish;
    end
  end

endmodule

bind kokkola_klt_tb klt_tb_index_checks u_index_checks ();
