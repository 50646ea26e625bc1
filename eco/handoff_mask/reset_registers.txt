# =============================================================================
# reset_registers.txt
# Registers that must be known after each reset
# =============================================================================
# One register a line: reset domain, RTL signal below the top, netlist flops

core  u_request_ingress.cfg_handoff_off  u_request_ingress.cfg_handoff_off[0]$_DFF_P_ u_request_ingress.cfg_handoff_off[1]$_DFF_P_ u_request_ingress.cfg_handoff_off[2]$_DFF_P_ u_request_ingress.cfg_handoff_off[3]$_DFF_P_
