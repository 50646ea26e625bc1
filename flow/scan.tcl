# =============================================================================
# scan.tcl
# Scan flop replacement after the floorplan
# =============================================================================

set stage_input [file join $::env(FLOW_BUILD) 1_floorplan.odb]
source flow/open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "no net $scan_enable_port for the scan enables"
}

# ---- Swap -------------------------------------------------------------------

# Each DFFHQN flop becomes the SDFH flop of the same drive and threshold, so
# DFFHQNx2_ASAP7_75t_SL becomes SDFHx2_ASAP7_75t_SL. Both drive the
# complement of D at QN, so the data pins carry over unchanged. SE goes to
# the scan enable, and SI takes the flop's own output until the chains are
# stitched.
set swapped 0
set flops {}
foreach inst [$block getInsts] {
    if {[string match "${scan_swap_from}x*" [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set old_master [$inst getMaster]
    set new_name [string map [list $scan_swap_from $scan_swap_to] [$old_master getName]]
    set new_master [$db findMaster $new_name]
    if {$new_master eq "NULL"} {
        error "no scan twin $new_name for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name]
    foreach pin {CLK D QN} {
        set net [dict get $nets $pin]
        if {$net eq "NULL" && $pin eq "QN"} {
            set net [odb::dbNet_create $block "${name}_scan_q"]
        }
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
    incr swapped
}
global_connect

# ---- Check ------------------------------------------------------------------

set left 0
foreach inst [$block getInsts] {
    if {[string match "${scan_swap_from}x*" [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan: swapped $swapped flops, $left left"
if {$left} {
    error "$left flops were not swapped"
}

write_db  [file join $build_dir 2_scan.odb]
write_def [file join $build_dir 2_scan.def]
