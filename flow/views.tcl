# =============================================================================
# views.tcl
# Hand-off views of the final layout
# =============================================================================
# VIEW_KIND is abstract (LEF), netlist (Verilog and SDC) or timing (Liberty
# and SPEF of VIEW_CORNER). Each corner's timing runs in a session of its own.

set ::clock_tree_built 1
set build_dir   $::env(FLOW_BUILD)
set views       [file join $build_dir views]
set kind        $::env(VIEW_KIND)
set stage_input [file join $build_dir final kokkola_klt.odb]
file mkdir $views

# ---- Constraints ------------------------------------------------------------

# The timing models come from the functional constraints without the ports'
# driving cells, which would otherwise be counted into every arc.
set stage_sdc constraints/kokkola_klt_func.sdc
if {$kind eq "timing"} {
    set sdc_dir [file join $views sdc_$::env(VIEW_CORNER)]
    file mkdir $sdc_dir
    foreach name {kokkola_klt_func.sdc kokkola_klt_common.sdc} {
        set input [open [file join constraints $name]]
        set output [open [file join $sdc_dir $name] w]
        foreach line [split [read $input] \n] {
            if {![regexp {^\s*set_driving_cell\s} $line]} {
                puts $output $line
            }
        }
        close $input
        close $output
    }
    set stage_sdc [file join $sdc_dir kokkola_klt_func.sdc]
    set stage_corners [list $::env(VIEW_CORNER)]
}
source flow/open.tcl

# ---- Views ------------------------------------------------------------------

switch $kind {
    abstract {
        write_abstract_lef -bloat_occupied_layers [file join $views $design_top.lef]
    }
    netlist {
        set physical {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$master getName]
            }
        }
        write_verilog -remove_cells [lsort -unique $physical] [file join $views $design_top.v]
        read_spef [file join $build_dir 10_eco.spef]
        write_sdc [file join $views $design_top.sdc]
    }
    timing {
        set corner $::env(VIEW_CORNER)
        extract_parasitics -ext_model_file $rcx_rules
        write_spef [file join $views ${design_top}_$corner.spef]
        read_spef [file join $views ${design_top}_$corner.spef]
        write_timing_model -library_name ${design_top}_$corner \
            [file join $views ${design_top}_$corner.lib]
    }
    default {
        error "unknown view kind $kind"
    }
}
