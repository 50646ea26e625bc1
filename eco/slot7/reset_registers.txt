# =============================================================================
# reset_registers.txt
# Registers that must be known after each reset, release 1.7
# =============================================================================
# One register a line: reset domain, RTL signal below the top, netlist flops

core  u_request_ingress.cfg_handoff_off  u_request_ingress.cfg_handoff_off[0]$_DFF_P_ u_request_ingress.cfg_handoff_off[1]$_DFF_P_ u_request_ingress.cfg_handoff_off[2]$_DFF_P_ u_request_ingress.cfg_handoff_off[3]$_DFF_P_
core  u_request_ingress.cfg_max_iter  u_request_ingress.cfg_max_iter[0]$_DFFE_PP_ u_request_ingress.cfg_max_iter[1]$_DFFE_PP_ u_request_ingress.cfg_max_iter[2]$_DFFE_PP_ u_request_ingress.cfg_max_iter[3]$_DFFE_PP_
core  u_grid_interp.held_valid  u_grid_interp.held_valid[0]$_DFFE_PP_ u_grid_interp.held_valid[1]$_DFFE_PP_ u_grid_interp.held_valid[2]$_DFFE_PP_ u_grid_interp.held_valid[3]$_DFFE_PP_
core  u_window_gather.held_valid  u_window_gather.held_valid[0]$_DFFE_PP_ u_window_gather.held_valid[1]$_DFFE_PP_ u_window_gather.held_valid[2]$_DFFE_PP_ u_window_gather.held_valid[3]$_DFFE_PP_
