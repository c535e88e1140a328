# ---------------------------------------------------------------
# eco_checks.mk : own checks of the ECO level
# ---------------------------------------------------------------

# Kept for release 1.4, which runs at commit 7126e99. The Makefile no
# longer includes this file.

# The channel is release 1.3's in both releases, so its checks stand; these
# are the top's checks on the ECO's databases, netlist and parasitics.
.PHONY: floorplan-eco hold-share-eco hold-report-eco scan-flush-eco

floorplan-eco:
	scripts/check_floorplan.py ibfb_eco --build $(BUILD)

hold-share-eco:
	scripts/hold_share.py ibfb_eco --build $(BUILD)

hold-report-eco:
	scripts/hold_report.py ibfb_eco --build $(BUILD) --out $(HANDOFF_FOLDER_ibfb_eco)

scan-flush-eco:
	scripts/scan_flush.py ibfb_eco --build $(BUILD)

# Flat timing, view check, figures, and the patched RTL with the patched
# copy of the testbench
$(eval $(call top_checks,ibfb_eco,eco,eco-source))

# Picture of the ECO's latest layout
.PHONY: image-eco
image-eco:
	scripts/layout_image.py ibfb_eco --build $(BUILD)
