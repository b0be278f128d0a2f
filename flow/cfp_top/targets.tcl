set targets {
  utilization {0.80 0.95}
  top_layer M7
  pins {
    ahb_* west {M4 M6}
    slice_* west {M4 M6}
    clk_* west {M4 M6}
    rst_* west {M4 M6}
    scan_en west {M4 M6}
    test_mode west {M4 M6}
    scan_in* west {M4 M6}
    price_* east {M4 M6}
    scan_out* east {M4 M6}
  }
  supply_pins {M8 M9}
  macros {north R0 south MX}
  macro_count 16
  max_channel_um 12
  chains {clk_core 16 clk_fabric 1}
  sync_first *sync_q1*
}
