# ----------------------------------------------------------------------------
# check_views.tcl : port timing of a timing view or of the flat block
# ----------------------------------------------------------------------------

source flow/setup.tcl

set corner    $::env(FLOW_CORNER)
set side      $::env(VIEW_SIDE)
set report    $::env(VIEW_REPORT)
set views_dir $build_dir/views
set final_dir $build_dir/final

# Both sides see the same port drivers, those of the block's constraints, on
# the data inputs and none on the clocks, as in a chip.
set ::clock_tree_built 1
set ::timing_model_views 1
set input_driver BUFx2_ASAP7_75t_R

if {$side ni {flat view}} {
    error "VIEW_SIDE must be flat or view, not $side"
}

set port_groups {
    qm_in       input   {qm_valid qm_subscriber* qm_length* qm_backlog}
    gnt_ready   input   {gnt_ready}
    port_ready  input   {port_ready*}
    csr_in      input   {csr_req csr_write csr_addr* csr_wdata*}
    scan_in     input   {scan_in* scan_en}
    qm_ready    output  {qm_ready}
    gnt_out     output  {gnt_valid gnt_subscriber* gnt_port* gnt_committed}
    csr_out     output  {csr_ack csr_rdata*}
    scan_out    output  {scan_out*}
}

# ----------------------------------------------------------------------------
# Flat block
# ----------------------------------------------------------------------------

if {$side eq "flat"} {
    open_stage $final_dir/$design_top.v 0 [list $corner]
    read_spef $final_dir/$design_top.spef
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell $input_driver -pin Y [all_inputs -no_clocks]
}

# ----------------------------------------------------------------------------
# View in a wrapper
# ----------------------------------------------------------------------------

# The wrapper's ports are the view's pins, so the block's constraints apply
# to it unchanged. It has no register at the budgets' reference, so its
# budgets count from the clock at the block's pins. The slacks are moved
# below by the reference arrivals that the view writer recorded.
proc write_wrapper {library cell file} {
    set widths {}
    set directions {}
    foreach pin [get_lib_pins $library/$cell/*] {
        set name [get_name $pin]
        set width 0
        if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
            set width [expr {$index + 1}]
            if {[dict exists $widths $name]} {
                set width [expr {max($width, [dict get $widths $name])}]
            }
        }
        dict set widths $name $width
        dict set directions $name [get_property $pin direction]
    }

    if {![dict size $widths]} {
        error "no pins of $cell in library $library"
    }

    set channel [open $file w]
    puts $channel "module ${cell}_wrapper ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $channel "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] { string cat . $name ( $name ) }]
    puts $channel "  $cell u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
}

if {$side eq "view"} {
    set process [dict get {slow SS typical TT fast FF} $corner]
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*]] 0]

    # The mode's name and clock periods, which its constraints set first
    set channel [open $sdc_file r]
    set constraints [read $channel]
    close $channel
    regexp {set\s+sdc_mode\s+(\w+)} $constraints -> mode

    set view_name ${design_top}_${mode}_$corner
    read_liberty $views_dir/$view_name.lib
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $views_dir/$design_top.lef

    set wrapper [file dirname $report]/${view_name}_wrapper.v
    write_wrapper $view_name $design_top $wrapper
    read_verilog $wrapper
    link_design ${design_top}_wrapper

    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell $input_driver -pin Y [all_inputs -no_clocks]
    # The view carries the block's derates in its arcs already, so only the
    # driver and the wrapper keep them.
    foreach side_option {-early -late} {
        set_timing_derate $side_option 1.0 -cell_delay [get_cells u_block]
        set_timing_derate $side_option 1.0 -cell_check [get_cells u_block]
    }

    set channel [open $views_dir/${view_name}_reference.txt r]
    foreach line [split [read $channel] "\n"] {
        if {[string match "#*" $line] || [llength $line] != 4} continue
        lassign $line clock pin early late
        dict set reference $clock [list $early $late]
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Slack at an input counts from its clock's reference register, so the
# wrapper's figures lose the late arrival there for setup and gain the early
# one for hold. An output's required time moves the other way.
proc reference_shift {port direction check} {
    global side reference
    if {$side eq "flat"} {
        return 0.0
    }
    set clocks [lmap clock [get_property $port clock_domains] { get_name $clock }]
    if {[llength $clocks] != 1} {
        error "[get_name $port] has clocks {$clocks}, expected one"
    }
    lassign [dict get $reference [lindex $clocks 0]] early late
    switch -- $direction,$check {
        input,setup  { return [expr {-$late}] }
        input,hold   { return $early }
        output,setup { return $early }
        output,hold  { return [expr {-$late}] }
    }
}

proc worst {values pick} {
    set values [lsearch -all -inline -not -regexp $values {INF}]
    if {![llength $values]} {
        return ".."
    }
    format %.1f [tcl::mathfunc::$pick {*}$values]
}

proc group_figures {} {
    global port_groups
    set figures {}
    foreach {group direction patterns} $port_groups {
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} {
            error "no ports match $patterns"
        }
        set setup {}
        set hold {}
        set late {}
        set early {}
        foreach port $ports {
            if {[get_property $port direction] ne $direction} {
                error "[get_name $port] is no $direction"
            }
            set slack [get_property $port slack_max]
            if {$slack ni {INF -INF}} {
                lappend setup [expr {$slack + [reference_shift $port $direction setup]}]
            }
            set slack [get_property $port slack_min]
            if {$slack ni {INF -INF}} {
                lappend hold [expr {$slack + [reference_shift $port $direction hold]}]
            }
            if {$direction eq "output"} {
                lappend late  [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]
                lappend early [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]
            }
        }
        dict set figures $group [list [llength $ports] [worst $setup min] [worst $hold min] \
            [worst $late max] [worst $early min]]
    }
    return $figures
}

# In the flat block an output's path and its budget's reference register
# share part of the clock tree, and the pessimism removed there is credited
# to the output's slack. The view cannot carry that credit, so it is
# reported on its own.
set figures [group_figures]
if {$side eq "flat"} {
    set sta_crpr_enabled 0
    set plain [group_figures]
    set sta_crpr_enabled 1
} else {
    set plain $figures
}

proc credit {with without} {
    if {$with eq ".." || $without eq ".."} {
        return ".."
    }
    format %.1f [expr {$with - $without}]
}

set channel [open $report w]
puts $channel [join {group ports setup hold output_late output_early setup_crpr hold_crpr} "\t"]
dict for {group values} $figures {
    lassign $values ports setup hold late early
    lassign [dict get $plain $group] - plain_setup plain_hold
    puts $channel [join [list $group $ports $setup $hold $late $early \
        [credit $setup $plain_setup] [credit $hold $plain_hold]] "\t"]
}
close $channel
puts "wrote $report"
