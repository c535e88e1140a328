# ---------------------------------------------------------------
# eco_checks.mk : own checks of the ECO level
# ---------------------------------------------------------------

# The channel is release 1.3's in both releases, so its checks stand; these
# are the top's checks on the ECO's databases, netlist and parasitics.
.PHONY: floorplan-eco hold-share-eco hold-report-eco flat-timing-eco view-check-eco
.PHONY: level-figures-eco scan-flush-eco reset-x-eco reset-x-final-eco

floorplan-eco:
	scripts/check_floorplan.py ibfb_eco --build $(BUILD)

hold-share-eco:
	scripts/hold_share.py ibfb_eco --build $(BUILD)

hold-report-eco:
	scripts/hold_report.py ibfb_eco --build $(BUILD) --out $(HANDOFF_FOLDER_ibfb_eco)

flat-timing-eco:
	scripts/flat_timing.py --level ibfb_eco --build $(BUILD)

# The channel's timing views against the flat sessions of flat-timing-eco
view-check-eco:
	scripts/view_check.py --level ibfb_eco --build $(BUILD)

level-figures-eco:
	scripts/level_figures.py --top ibfb_eco --build $(BUILD)

scan-flush-eco:
	scripts/scan_flush.py ibfb_eco --build $(BUILD)

# Patched RTL with the patched copy of the testbench
reset-x-eco: eco-source
	scripts/check_reset_x.sh $(BUILD)/reset_x_eco --level ibfb_eco

reset-x-final-eco:
	scripts/check_reset_x.sh $(BUILD)/reset_x_final_eco --level ibfb_eco --final

# Picture of the ECO's latest layout
.PHONY: image-eco
image-eco:
	scripts/layout_image.py ibfb_eco --build $(BUILD)
