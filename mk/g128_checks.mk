# ---------------------------------------------------------------
# g128_checks.mk : own checks of the 128 MHz grade
# ---------------------------------------------------------------

# Each check reads the grade's settings, constraints, partition and
# sign-off folders through scripts/levels.py; the limits are the
# specification's, as for the releases. The hold share, scan flush and
# picture of each level come with the level (hold-share-channel-g128 and
# the like), and the hand-off views with the targets ending in -g128.
.PHONY: signoff-g128 floorplan-channel-g128 floorplan-top-g128 clock-report-channel-g128
.PHONY: hold-report-channel-g128 hold-report-top-g128

# Both levels from a clean checkout, the sign-off run of each and the checks below
signoff-g128:
	scripts/signoff_g128.sh

floorplan-channel-g128:
	scripts/check_floorplan.py ibfb_channel_g128 --build $(BUILD)

floorplan-top-g128:
	scripts/check_floorplan.py ibfb_g128 --build $(BUILD)

clock-report-channel-g128:
	$(ibfb_channel_g128_ENV) scripts/clock_report.py ibfb_channel_g128 --build $(BUILD)

# Both reports beside the grade's views
hold-report-channel-g128:
	scripts/hold_report.py ibfb_channel_g128 --build $(BUILD) --out $(HANDOFF_FOLDER_ibfb_g128)

hold-report-top-g128:
	scripts/hold_report.py ibfb_g128 --build $(BUILD) --out $(HANDOFF_FOLDER_ibfb_g128)

# Flat timing, view check, figures and the four-state reset
$(eval $(call top_checks,ibfb_g128,-g128))
