set targets {
  aspect 1.5
  aspect_tolerance 0.02
  utilization {0.50 0.70}
  top_layer M6
  pins {
    * south {M3 M5}
  }
  supply_pins M6
  reserved {M6 0.3334}
  chains {clk_core 4}
  sync_first *sync_q1*
  bitslice_um 1.0
  bitslice_count 1258
}
