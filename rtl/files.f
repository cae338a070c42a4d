rtl/hqs_pkg.sv
rtl/hqs_sync.sv
rtl/hqs_reset_sync.sv
rtl/hqs_clock_gate.sv
rtl/hqs_sram_256x64.sv
rtl/hqs_sram_256x32.sv
rtl/hqs_rf_64x64.sv
rtl/hqs_class_bitmap.sv
rtl/hqs_event_in.sv
rtl/hqs_select.sv
rtl/hqs_sub_pipe.sv
rtl/hqs_parent_pipe.sv
rtl/hqs_bank_arb.sv
rtl/hqs_csr.sv
rtl/reelfoot_hqs.sv
