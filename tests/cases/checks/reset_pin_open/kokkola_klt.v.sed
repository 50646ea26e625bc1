# fab_rst_n is left open, so its loads in both netlists see X.
#
# BUILD_DIR=build/xpropwork scripts/check_reset_xprop.sh tests/cases/checks/reset_pin_open/kokkola_klt.v.sed
# routed: both 6 unknown of 80 samples
# routed: core 6 unknown of 84 samples
# routed: fabric 6 unknown of 252 samples
# FAIL reset_xprop: rtl 0, synth 18, routed 18 unknown control samples in three scenarios
s/(fab_rst_n)/(1'bx)/g
