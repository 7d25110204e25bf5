# own checks of the build
# The hold buffer goal is what release 1.0's buffers leave after the planned fixes
# (make hold-causes on release 1.0, run 014).
CHECKS := $(BUILD)/checks
CHECK_DESIGN := build/eco/src/design.json
SIGNOFF_RUN := build/signoff/mgw-base2
CHECKS_BAD_EXTRA := check-gates-second-bad check-cell-counts-bad check-spares-bad
MAX_PLACED_CELLS := 77500
MAX_HOLD_BUFFERS := 1488
CHECKS_LAYOUT_EXTRA := check-cell-counts check-spares
