# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flip-flops to scan flip-flops
# ----------------------------------------------------------------------------

source flow/setup.tcl

# Constraints are left out: exceptions on the old instances would not carry
# over, and later stages read them afresh.
open_stage $::env(FLOW_INPUT) 0

set block       [ord::get_db_block]
set scan        [[ord::get_db] findMaster $scan_master]
set scan_en_net [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The two masters differ in pins, so each flip-flop is rebuilt under its own
# name. The reset synchronizers' DFFASRHQN cells stay as they are.
set swapped 0
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_en_net
    incr swapped
}
global_connect

set left 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]] || [string match DFFHQ* [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "Swapped $swapped flip-flops to $scan_master, $left plain flip-flops left"
if {$left > 0} {
    error "plain flip-flops without a scan twin remain"
}

save_stage 3_scan_swap
