# Lane timing ECO settings
#
# The ECO mends the routed lane in the shift mode and then once more with
# test_mode and scan_en at 0 (see the top's eco.mk for each setting). The
# lane after reads-first staging and the token link's read stage routed
# with setup +27.6 ps at SS but one scan hop 0.5 ps short of hold at FF
# (tok_data[56] into a token queue word's SI), which the global route's
# repair had left at its margin.
ECO := 1
ECO_SDC := constraints/scx_lane/shift.sdc
export ECO_SETUP_VT = 1
export ECO_HOLD_MARGIN = 3
export ECO_FUNC_CASE = test_mode scan_en
# Only hold buffers: the routed lane meets its slew and capacitance limits
export ECO_REPAIR_DESIGN = 0
export ECO_ROUTE_ROUNDS = 6
