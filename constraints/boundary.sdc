# ----------------------------------------------------------------------------
# boundary.sdc : port drivers and loads
# ----------------------------------------------------------------------------

# Left out of the block's timing views, whose users bring their own drivers
if {![info exists ::timing_model_views] || !$::timing_model_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
