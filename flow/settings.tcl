# ----------------------------------------------------------------------------
# settings.tcl : flow settings by stage
# ----------------------------------------------------------------------------

set platform_dir       $::env(FLOW_HOME)/platforms/asap7
set design_top         reelfoot_hqs

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set flavours           {R L SL}
set macro_masters      {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set site_name          asap7sc7p5t
set tap_master         TAPCELL_ASAP7_75t_R
set scan_master        SDFHx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Release 2.2 outline: the core height follows the bank columns and the
# north channel, and the width gives the rows for the cells at the planned
# row utilization. Release 1.1 grew from 9,084.1 um2 of cells at the
# floorplan (flip-flops as scan cells) to 9,771.1 um2 routed (run r15). The
# north channel of 12 um brings the outline to 3:2 at release 2.2's area.
set row_utilization    0.77
set layout_growth      1.076
# Outline fixed from that derivation: 214.380 x 140.130 um of core
set core_rows          519
set core_sites         3970
set core_margin        1.08
set pin_channel        6.0
set macro_gap          1.0
set north_channel      12.0
set macro_keepout      1.0
set tap_pitch          40.0

# Bank columns from west to east, each listed north to south
set bank_columns {
    {0 west outer}
    {1 west inner}
    {2 east inner}
    {3 east outer}
}
set column_order       {bucket_ram rate_ram weight_ram}
set register_files     {u_class_level_rf u_class_rate_rf}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal   M4
set pin_layer_vertical     M5
set north_pins             {qm_* gnt_* clk rst_n}
set north_west_pins        {qm_*}
set north_east_pins        {gnt_* rst_n}
set east_pins              {port_ready*}
set south_pins             {reg_clk reg_rst_n csr_* scan_* test_mode}
set async_inputs           {rst_n reg_rst_n}
set pin_length             0.084
set rf_pin_clearance       5.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layer_bottom    M1
set signal_layer_top       M7
set route_layer_bottom     M2
set supply_layer_top       M9

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width             0.018
set rail_pitch             0.54
set m5_width               0.12
set m5_spacing             0.072
set m5_pitch               5.4
set m6_width               0.288
set m6_spacing             0.096
set m6_pitch               5.4
set m6_offset              0.513
set m7_width               0.544
set m7_spacing             0.384
set m7_pitch               21.6
set m7_offset              2.0
set m8_width               1.6
set m8_spacing             1.0
set m8_pitch               10.8
set m8_offset              2.0
set m9_width               1.6
set m9_spacing             1.0
set m9_pitch               10.8
set m9_offset              2.0
set m6_m7_cut_pitch        0.078
set m8_m9_cut_pitch        0.114
set m8_resistance          8.4e-3
set m9_resistance          8.9e-3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density          0.82
set place_seed             1
set scan_clk_chains        8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set timing_corners         {slow fast}
set clock_wire_layer       M5
set macro_clock_pins       {clk rclk wclk}
set clock_root_buffer      BUFx24_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 40
set clock_max_skew         40

# Root gates and the enable pin of their cell
set root_gates             u_gate_*.u_cell
set root_gate_enable       ENA
# Each gate's band, 4.32 x 0.54 um, holds 8.64 um of row for the largest
# gate (2.59 um), its register (1.35 um) and the cells between them.
set root_band_sites        80
set root_band_rows         2

# ----------------------------------------------------------------------------
# Timing repair (ps)
# ----------------------------------------------------------------------------

set setup_margin           10
set hold_margin            15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment       0.2
set route_end_iteration    64

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set filler_masters         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set eco_setup_margin       5
set eco_hold_margin        5

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set port_buffer            BUFx2_ASAP7_75t_R
set clock_ports            {clk reg_clk}
