# Lane timing ECO settings
#
# The lane's ECO mends hold in the shift mode and then once more with
# test_mode and scan_en at 0 (see the top's eco.mk for each setting). The
# Makefile leaves it out of the chain (ECO_scx_lane), since its route did
# not converge on run 57's lane (design review T36). Run it by hand with
# make LEVEL=scx_lane ECO=1 final.
ECO_SDC := constraints/scx_lane/shift.sdc
export ECO_SETUP_VT = 1
export ECO_HOLD_MARGIN = 3
export ECO_FUNC_CASE = test_mode scan_en
# Only hold buffers: the routed lane meets its slew and capacitance limits
export ECO_REPAIR_DESIGN = 0
export ECO_ROUTE_ROUNDS = 6
