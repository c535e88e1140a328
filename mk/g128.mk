# ---------------------------------------------------------------
# g128.mk : release 1.5, the 128 MHz grade of both levels
# ---------------------------------------------------------------

# The grade is a new implementation of releases 1.4's function at a
# clk_smp period of 7.8125 ns, at the release top's floorplan. Its levels hold
# the designs ibfb_channel and ibfb in folders of their own. The flow's
# scripts are the releases'; the grade's settings (flow/g128, each the
# release's with the grade's changes) and functional constraints
# (constraints/g128, written by scripts/grade_files.py) are found through
# the stages' FLOW_DIR and SDC_DIR.
G128_FLOW := flow/g128
G128_SDC  := constraints/g128
G128_ENV  := FLOW_DIR=$(G128_FLOW) SDC_DIR=$(G128_SDC)

# ---------------------------------------------------------------
# Channel partition of the grade
# ---------------------------------------------------------------
ibfb_channel_g128_DESIGN    := ibfb_channel
ibfb_channel_g128_FLOW      := $(G128_FLOW)
ibfb_channel_g128_SDC       := $(G128_SDC)
ibfb_channel_g128_GRADE_ENV := $(G128_ENV)
ibfb_channel_g128_SET       := $(G128_FLOW)/ibfb_channel.settings.tcl $(ibfb_channel_SET)
ibfb_channel_g128_RTL       := $(ibfb_channel_RTL)
ibfb_channel_g128_LEFS      := $(ibfb_channel_LEFS)
ibfb_channel_g128_LIBS_SLOW := $(ibfb_channel_LIBS_SLOW)
ibfb_channel_g128_LIBS_TYP  := $(ibfb_channel_LIBS_TYP)
ibfb_channel_g128_LIBS_FAST := $(ibfb_channel_LIBS_FAST)
ibfb_channel_g128_GDS       := $(ibfb_channel_GDS)
ibfb_channel_g128_BLOCKS    :=
ibfb_channel_g128_VIEWS     :=
# The SRAMs clocked one tree level ahead of their capture registers
ibfb_channel_g128_CTS_STEPS := $(G128_FLOW)/sram_clock_ahead.tcl
# Slew and capacitance sized on sign-off's extraction after the hold ECO
ibfb_channel_g128_ECO_STEPS   := $(G128_FLOW)/electrical_eco.tcl
ibfb_channel_g128_ECO_SOURCES := flow/eco_route.tcl flow/extract.tcl

$(eval $(call level,ibfb_channel_g128,channel-g128))
$(eval $(call partition_views,ibfb_channel_g128,channel-g128))

# ---------------------------------------------------------------
# Top of the grade, with the grade's channel as a hardened block
# ---------------------------------------------------------------
# Release 1.4's RTL, as the release top reads it
ibfb_g128_DESIGN    := ibfb
ibfb_g128_FLOW      := $(G128_FLOW)
ibfb_g128_SDC       := $(G128_SDC)
ibfb_g128_GRADE_ENV := $(G128_ENV)
ibfb_g128_SET       := $(G128_FLOW)/ibfb.settings.tcl $(ibfb_SET)
ibfb_g128_RTL       := $(RTL_FILES)
ibfb_g128_LEFS      := $(SRAM_LEF) $(ibfb_channel_g128_VIEW_DIR)/ibfb_channel.lef
ibfb_g128_LIBS_SLOW := $(ibfb_LIBS_SLOW)
ibfb_g128_LIBS_TYP  := $(ibfb_LIBS_TYP)
ibfb_g128_LIBS_FAST := $(ibfb_LIBS_FAST)
ibfb_g128_BLOCKS    := $(ibfb_channel_g128_VIEW_DIR)
ibfb_g128_GDS       := $(SRAM_GDS) $(ibfb_channel_g128_DIR)/6_final.gds
ibfb_g128_VIEWS     := $(ibfb_channel_g128_VIEW_DIR)/ibfb_channel.lef $(ibfb_channel_g128_VIEW_LIBS)
ibfb_g128_PLACE_STEPS   := $(ibfb_PLACE_STEPS)
ibfb_g128_CTS_STEPS     := $(ibfb_CTS_STEPS)
ibfb_g128_CTS_SOURCES   := $(ibfb_CTS_SOURCES)
ibfb_g128_ROUTE_STEPS   := $(ibfb_ROUTE_STEPS)
ibfb_g128_ROUTE_SOURCES := $(ibfb_ROUTE_SOURCES)
ibfb_g128_ECO_STEPS     := $(ibfb_ECO_STEPS)
ibfb_g128_ECO_SOURCES   := $(ibfb_ECO_SOURCES)

$(eval $(call level,ibfb_g128,top-g128))

# ---------------------------------------------------------------
# Gate before detailed routing
# ---------------------------------------------------------------
# $(1) level, $(2) the timing reports that the gate reads. The gate is an
# order-only prerequisite, so that it stops detailed routing when it fails
# without rebuilding it when its report is rewritten.
define grade_gate
$$($(1)_DIR)/reports/gate.rpt: $$($(1)_DIR)/5_1_grt.odb $(2) scripts/grade_gate.py
	scripts/grade_gate.py $(1) --build $(BUILD) | tee $$@.new
	mv $$@.new $$@
$$($(1)_DIR)/5_2_route.odb: | $$($(1)_DIR)/reports/gate.rpt
endef

$(eval $(call grade_gate,ibfb_channel_g128,$(ibfb_channel_g128_DIR)/reports/3_place.func.rpt))
$(eval $(call grade_gate,ibfb_g128,$(ibfb_g128_DIR)/reports/4_cts.func.rpt $(ibfb_g128_DIR)/reports/4_cts.shift.rpt))

.PHONY: gate-channel-g128 gate-top-g128
gate-channel-g128: $(ibfb_channel_g128_DIR)/reports/gate.rpt
gate-top-g128:     $(ibfb_g128_DIR)/reports/gate.rpt

# ---------------------------------------------------------------
# Both levels of the grade
# ---------------------------------------------------------------
.PHONY: grade-files-check build-g128
grade-files-check:
	scripts/grade_files.py --check

build-g128: final-channel-g128 views-channel-g128 final-top-g128

include mk/g128_checks.mk
