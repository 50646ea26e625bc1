# =============================================================================
# cone.tcl
# Iteration cap gates for the spare mapping
# =============================================================================

# Each entry: cell, master, RTL source, pins with their nets. "pin INST PIN" is the net
# on that pin of release 1.3's database, read before any change, "net" a
# new net, "added REGISTER QN" the output of an added register.

# ---- Added registers ----------------------------------------------------------

# The configuration register on spare flops of the root clock. The global
# gate's enable is take_global or reset, and the camera registers' D nets
# of bits 85:82 are the data with the reset already applied.
set eco_added {
    {{u_request_ingress.cfg_max_iter[0]$_DFFE_PP_} DFFHQNx1_ASAP7_75t_L {port core_clk {}} {net mi_next_0}}
    {{u_request_ingress.cfg_max_iter[1]$_DFFE_PP_} DFFHQNx1_ASAP7_75t_L {port core_clk {}} {net mi_next_1}}
    {{u_request_ingress.cfg_max_iter[2]$_DFFE_PP_} DFFHQNx1_ASAP7_75t_L {port core_clk {}} {net mi_next_2}}
    {{u_request_ingress.cfg_max_iter[3]$_DFFE_PP_} DFFHQNx1_ASAP7_75t_L {port core_clk {}} {net mi_next_3}}
}

# ---- Gates ------------------------------------------------------------------

# Next state: enable ? data : held value, from QN. The cap compare replaces
# the old compare with eight (_052679_) on its own output net: with the
# field at 0 or above 7 the old result passes, otherwise the count must
# equal the field.
set eco_cells {
    {mi_hold_0 NOR2x1_ASAP7_75t_L {u_request_ingress.cfg_max_iter[0]} {A {pin u_request_ingress.u_global_gate.u_icg ENA} B {added {u_request_ingress.cfg_max_iter[0]$_DFFE_PP_} QN} Y {net mi_hold_0}}}
    {mi_next_0 AO21x1_ASAP7_75t_L {u_request_ingress.cfg_max_iter[0]} {A1 {pin u_request_ingress.u_global_gate.u_icg ENA} A2 {pin {u_request_ingress.g_camera[0].origin_v[8]$_DFF_P_} D} B {net mi_hold_0} Y {net mi_next_0}}}
    {mi_hold_1 NOR2x1_ASAP7_75t_L {u_request_ingress.cfg_max_iter[1]} {A {pin u_request_ingress.u_global_gate.u_icg ENA} B {added {u_request_ingress.cfg_max_iter[1]$_DFFE_PP_} QN} Y {net mi_hold_1}}}
    {mi_next_1 AO21x1_ASAP7_75t_L {u_request_ingress.cfg_max_iter[1]} {A1 {pin u_request_ingress.u_global_gate.u_icg ENA} A2 {pin {u_request_ingress.g_camera[0].origin_v[9]$_DFF_P_} D} B {net mi_hold_1} Y {net mi_next_1}}}
    {mi_hold_2 NOR2x1_ASAP7_75t_L {u_request_ingress.cfg_max_iter[2]} {A {pin u_request_ingress.u_global_gate.u_icg ENA} B {added {u_request_ingress.cfg_max_iter[2]$_DFFE_PP_} QN} Y {net mi_hold_2}}}
    {mi_next_2 AO21x1_ASAP7_75t_L {u_request_ingress.cfg_max_iter[2]} {A1 {pin u_request_ingress.u_global_gate.u_icg ENA} A2 {pin {u_request_ingress.g_camera[0].origin_v[10]$_DFF_P_} D} B {net mi_hold_2} Y {net mi_next_2}}}
    {mi_hold_3 NOR2x1_ASAP7_75t_L {u_request_ingress.cfg_max_iter[3]} {A {pin u_request_ingress.u_global_gate.u_icg ENA} B {added {u_request_ingress.cfg_max_iter[3]$_DFFE_PP_} QN} Y {net mi_hold_3}}}
    {mi_next_3 AO21x1_ASAP7_75t_L {u_request_ingress.cfg_max_iter[3]} {A1 {pin u_request_ingress.u_global_gate.u_icg ENA} A2 {pin {u_request_ingress.g_camera[0].origin_v[11]$_DFF_P_} D} B {net mi_hold_3} Y {net mi_next_3}}}
    {mi_differ_0 XOR2x2_ASAP7_75t_L u_scheduler.iteration_cap {A {pin {u_scheduler.upd4_iterations[0]$_DFF_P_} QN} B {added {u_request_ingress.cfg_max_iter[0]$_DFFE_PP_} QN} Y {net mi_differ_0}}}
    {mi_differ_1 XOR2x2_ASAP7_75t_L u_scheduler.iteration_cap {A {pin {u_scheduler.upd4_iterations[1]$_DFF_P_} QN} B {added {u_request_ingress.cfg_max_iter[1]$_DFFE_PP_} QN} Y {net mi_differ_1}}}
    {mi_differ_2 XOR2x2_ASAP7_75t_L u_scheduler.iteration_cap {A {pin {u_scheduler.upd4_iterations[2]$_DFF_P_} QN} B {added {u_request_ingress.cfg_max_iter[2]$_DFFE_PP_} QN} Y {net mi_differ_2}}}
    {mi_top INVx1_ASAP7_75t_L u_scheduler.iteration_cap {A {added {u_request_ingress.cfg_max_iter[3]$_DFFE_PP_} QN} Y {net mi_top}}}
    {mi_low AND2x2_ASAP7_75t_L u_scheduler.iteration_cap {A {added {u_request_ingress.cfg_max_iter[0]$_DFFE_PP_} QN} B {added {u_request_ingress.cfg_max_iter[1]$_DFFE_PP_} QN} Y {net mi_low}}}
    {mi_default AO21x1_ASAP7_75t_L u_scheduler.iteration_cap {A1 {net mi_low} A2 {added {u_request_ingress.cfg_max_iter[2]$_DFFE_PP_} QN} B {net mi_top} Y {net mi_default}}}
    {mi_differ_low OR2x2_ASAP7_75t_L u_scheduler.iteration_cap {A {net mi_differ_0} B {net mi_differ_1} Y {net mi_differ_low}}}
    {mi_differ_high OR2x2_ASAP7_75t_L u_scheduler.iteration_cap {A {net mi_differ_2} B {pin _052679_ D} Y {net mi_differ_high}}}
    {mi_other OR2x2_ASAP7_75t_L u_scheduler.iteration_cap {A {net mi_differ_low} B {net mi_default} Y {net mi_other}}}
    {mi_match NOR2x1_ASAP7_75t_L u_scheduler.iteration_cap {A {net mi_other} B {net mi_differ_high} Y {net mi_match}}}
    {mi_cap AO21x1_ASAP7_75t_L u_scheduler.iteration_cap {A1 {net mi_default} A2 {net mi_at_eight} B {net mi_match} Y {pin _052679_ Y}}}
}

# ---- Moved outputs -------------------------------------------------------------

# The old compare keeps its cell and drives a new net into the cap gate
set eco_moved {
    {_052679_ Y {net mi_at_eight}}
}
set eco_changed {}
