# Scan shift and reset simulations

SCAN_ODB ?= $(BUILD_DIR)/place.odb

.PHONY: sims scan-shift reset-xcheck

sims: scan-shift reset-xcheck

scan-shift: $(SCAN_ODB)
	ODB=$< scripts/scan_shift.sh

reset-xcheck:
	scripts/reset_xcheck.sh
