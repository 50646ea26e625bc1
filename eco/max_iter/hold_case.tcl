# =============================================================================
# hold_case.tcl
# Short path into a used spare flop, for the hold step
# =============================================================================

# A register straight from the QN of a gated template register 1 um from
# cluster c22's flops, the case of review row P6. Mapped on a copy only.
set eco_added {
    {hold_case_register DFFHQNx1_ASAP7_75t_L {port core_clk {}} {register {u_template_unit.g_row[2].row[4]$_DFF_P_} QN}}
}
set eco_cells {}
set eco_changed {}
