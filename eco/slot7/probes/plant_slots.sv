// ============================================================================
// plant_slots.sv : planted slot count for run latency's limits
// ============================================================================

module slot7_plant_slots;

  int value;

  // The request gate was set from +slots when the case was appended, so a
  // write at the start of the measurement changes only the limits.
  initial begin
    if ($value$plusargs("plant_slots=%d", value)) begin
      @(posedge kokkola_klt_tb.measure_on);
      $display("PLANT slots %0d to %0d at core cycle %0d", kokkola_klt_tb.slots, value, kokkola_klt_tb.core_cycle);
      kokkola_klt_tb.slots = value;
    end
  end

endmodule

bind kokkola_klt_tb slot7_plant_slots plant_slots ();
