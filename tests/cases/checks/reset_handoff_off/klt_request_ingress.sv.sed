# cfg_handoff_off loses its reset and holds its old value instead. The recipe
# edits the ECO's patched copy, so the run needs the ECO's design file.
#
# BUILD_DIR=build/kokkola_klt_handoff DESIGN_FILE=eco/handoff_mask/design.json \
#     RESET_XPROP_REGISTERS=eco/handoff_mask/reset_registers.txt \
#     scripts/check_reset_xprop.sh tests/cases/checks/reset_handoff_off/klt_request_ingress.sv.sed
# rtl: both registers 16 unknown of 16 samples
# rtl: core registers 12 unknown of 12 samples
# rtl: fabric registers 59 unknown of 59 samples
# FAIL reset_xprop: rtl 0, synth 0, routed 0 unknown control samples and rtl 87,
# synth 0, routed 0 unknown register samples in three scenarios
s/^\( *\)cfg_handoff_off <= 4'd0;/\1cfg_handoff_off <= cfg_handoff_off;/
