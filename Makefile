# ---------------------------------------------------------------
# Makefile : implementation flow of both levels
# ---------------------------------------------------------------

# Every stage runs on this many threads, whatever the caller sets, because
# placement and routing give other results at another count. Each runs in
# a fixed environment and at a fixed path (flow/stage_env.sh), because the
# clock tree step gave other trees in another environment or checkout.
override THREADS := 8
BUILD    ?= build
RTL      ?= rtl

SHELL    := /bin/bash
.SHELLFLAGS := -eo pipefail -c
YOSYS    := TMPDIR=/tmp yosys -q
OPENROAD := flow/stage_env.sh openroad -no_init -threads $(THREADS) -exit

# ---------------------------------------------------------------
# Kit files, used in place
# ---------------------------------------------------------------
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS    := $(KIT)/sg13g2_stdcell
SRAM     := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LEF := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
SRAM_GDS := $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
CELL_GDS := $(CELLS)/gds/sg13g2_stdcell.gds

export THREADS
export FLOW_DIR      := flow
export SDC_DIR       := constraints
export PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF      := $(CELLS)/lef/sg13g2_tech.lef
export CELL_LEF      := $(CELLS)/lef/sg13g2_stdcell.lef
export CELL_LIB_SLOW := $(CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export CELL_LIB_TYP  := $(CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export CELL_LIB_FAST := $(CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SYNTH_LIBERTY := $(CELL_LIB_SLOW)
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(CELL_LIB_SLOW) $(CELL_LIB_TYP) $(CELL_LIB_FAST) \
             $(SRAM_LEF) $(SRAM)_slow_1p08V_125C.lib $(SRAM)_typ_1p20V_25C.lib \
             $(SRAM)_fast_1p32V_m55C.lib $(PLATFORM_DIR)/setRC.tcl

RTL_FILES := $(sort $(wildcard $(RTL)/*.sv))
COMMON    := flow/common.tcl flow/stage_env.sh

# ---------------------------------------------------------------
# Stamps: a stage reruns when the content of its inputs changes
# ---------------------------------------------------------------
# The stamp holds a hash of its input files and of the settings that make
# passes on, and is rewritten only when the hash changes, so its date moves
# only with the content.
FLOW_VARS = $(DONT_USE_CELLS) $(SYNTH_LIBERTY) $(KIT_FILES)

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(FLOW_VARS) $(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Stamps and views are kept, never removed as intermediate files
.SECONDARY:

# A stage that fails leaves no database behind to pass for a result
.DELETE_ON_ERROR:

# ---------------------------------------------------------------
# Stages of one level: $(1) level, $(2) short name. A level's design is
# $(1)_DESIGN, its flow settings are in $(1)_FLOW and its constraints in
# $(1)_SDC, by default the level's name, flow/ and constraints/; a grade of
# a design sets all three, and its own environment in $(1)_GRADE_ENV.
# ---------------------------------------------------------------
define level
$(1)_DESIGN ?= $(1)
$(1)_FLOW   ?= flow
$(1)_SDC    ?= constraints
$(1)_DIR   := $(BUILD)/$(1)
$(1)_STAMP := $(BUILD)/$(1)/stamps
$(1)_SET   ?= $$($(1)_FLOW)/$$($(1)_DESIGN).settings.tcl

$(1)_ENV = DESIGN=$$($(1)_DESIGN) RESULT_DIR=$$($(1)_DIR) REPORT_DIR=$$($(1)_DIR)/reports \
           MACRO_LEFS="$$($(1)_LEFS)" MACRO_LIBS_SLOW="$$($(1)_LIBS_SLOW)" \
           MACRO_LIBS_TYP="$$($(1)_LIBS_TYP)" MACRO_LIBS_FAST="$$($(1)_LIBS_FAST)" \
           BLOCK_VIEWS="$$($(1)_BLOCKS)"$$(if $$($(1)_GRADE_ENV), $$($(1)_GRADE_ENV))

# Synthesis
$$($(1)_STAMP)/1_synth: $$($(1)_RTL) flow/synth.tcl flow/abc.script $$($(1)_SET) $(KIT_FILES) FORCE
	$$(call stamp,$$($(1)_ENV))
$$($(1)_DIR)/1_synth.v: $$($(1)_STAMP)/1_synth
	@mkdir -p $$($(1)_DIR)/reports $$($(1)_DIR)/logs
	$$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" SYNTH_MACRO_LIBERTY="$$($(1)_LIBS_SLOW)" \
	    $(YOSYS) -l $$($(1)_DIR)/logs/1_synth.log -c flow/synth.tcl

# Scan flops
$$($(1)_STAMP)/2_1_scan: $$($(1)_DIR)/1_synth.v flow/scan.tcl $(COMMON) $$($(1)_VIEWS) FORCE
	$$(call stamp,$$($(1)_ENV))
$$($(1)_DIR)/2_1_scan.odb: $$($(1)_STAMP)/2_1_scan
	$$($(1)_ENV) $(OPENROAD) flow/scan.tcl 2>&1 | tee $$($(1)_DIR)/logs/2_1_scan.log

# Floorplan
$$($(1)_STAMP)/2_2_floorplan: $$($(1)_DIR)/2_1_scan.odb flow/floorplan.tcl $$($(1)_FLOW)/$$($(1)_DESIGN).floorplan.tcl \
        $$($(1)_SET) $(COMMON) $$($(1)_VIEWS) FORCE
	$$(call stamp,$$($(1)_ENV))
$$($(1)_DIR)/2_2_floorplan.odb: $$($(1)_STAMP)/2_2_floorplan
	$$($(1)_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $$($(1)_DIR)/logs/2_2_floorplan.log

# Power grid
$$($(1)_STAMP)/2_3_pdn: $$($(1)_DIR)/2_2_floorplan.odb flow/pdn.tcl $$($(1)_FLOW)/$$($(1)_DESIGN).grid.tcl \
        $$($(1)_SET) $(COMMON) $$($(1)_VIEWS) FORCE
	$$(call stamp,$$($(1)_ENV))
$$($(1)_DIR)/2_3_pdn.odb: $$($(1)_STAMP)/2_3_pdn
	$$($(1)_ENV) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $$($(1)_DIR)/logs/2_3_pdn.log

# Placement
$$($(1)_STAMP)/3_place: $$($(1)_DIR)/2_3_pdn.odb flow/place.tcl flow/stitch.tcl $$($(1)_SDC)/$$($(1)_DESIGN).func.sdc \
        $$($(1)_SET) $(COMMON) $$($(1)_VIEWS) $$($(1)_PLACE_STEPS) FORCE
	$$(call stamp,$$($(1)_ENV))
$$($(1)_DIR)/3_place.odb: $$($(1)_STAMP)/3_place
	$$($(1)_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $$($(1)_DIR)/logs/3_place.log
	$$(foreach step,$$($(1)_PLACE_STEPS),cp $$($(1)_DIR)/3_place.odb \
	    $$($(1)_DIR)/3_place.before_$$(basename $$(notdir $$(step))).odb; \
	    $$($(1)_ENV) $(OPENROAD) $$(step) 2>&1 \
	    | tee $$($(1)_DIR)/logs/3_place.$$(basename $$(notdir $$(step))).log;)

# Placement reports, one a mode
$$($(1)_STAMP)/3_report.%: $$($(1)_DIR)/3_place.odb flow/report.tcl $$($(1)_SDC)/$$($(1)_DESIGN).%.sdc \
        $(COMMON) $$($(1)_VIEWS) FORCE
	$$(call stamp,$$($(1)_ENV))
$$($(1)_DIR)/reports/3_place.%.rpt: $$($(1)_STAMP)/3_report.%
	$$($(1)_ENV) STAGE=3_place MODE=$$* $(OPENROAD) flow/report.tcl 2>&1 \
	    | tee $$($(1)_DIR)/logs/3_report.$$*.log

# Clock tree, hold and setup repair
$$($(1)_STAMP)/4_cts: $$($(1)_DIR)/3_place.odb flow/cts.tcl $$($(1)_SDC)/$$($(1)_DESIGN).func.sdc \
        $$($(1)_SET) $(COMMON) $$($(1)_VIEWS) $$($(1)_CTS_STEPS) $$($(1)_CTS_SOURCES) FORCE
	$$(call stamp,$$($(1)_ENV))
$$($(1)_DIR)/4_cts.odb: $$($(1)_STAMP)/4_cts
	$$($(1)_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $$($(1)_DIR)/logs/4_cts.log
	$$(foreach step,$$($(1)_CTS_STEPS),cp $$($(1)_DIR)/4_cts.odb \
	    $$($(1)_DIR)/4_cts.before_$$(basename $$(notdir $$(step))).odb; \
	    $$($(1)_ENV) $(OPENROAD) $$(step) 2>&1 \
	    | tee $$($(1)_DIR)/logs/4_cts.$$(basename $$(notdir $$(step))).log;)

# Global routing and timing repair
$$($(1)_STAMP)/5_1_grt: $$($(1)_DIR)/4_cts.odb flow/global_route.tcl $$($(1)_SDC)/$$($(1)_DESIGN).func.sdc \
        $$($(1)_SET) $(COMMON) $$($(1)_VIEWS) FORCE
	$$(call stamp,$$($(1)_ENV))
$$($(1)_DIR)/5_1_grt.odb: $$($(1)_STAMP)/5_1_grt
	$$($(1)_ENV) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $$($(1)_DIR)/logs/5_1_grt.log

# Detailed routing, antenna repair and fill
$$($(1)_STAMP)/5_2_route: $$($(1)_DIR)/5_1_grt.odb flow/detail_route.tcl $$($(1)_SET) $(COMMON) \
        $$($(1)_ROUTE_STEPS) $$($(1)_ROUTE_SOURCES) FORCE
	$$(call stamp,$$($(1)_ENV))
$$($(1)_DIR)/5_2_route.odb: $$($(1)_STAMP)/5_2_route
	$$($(1)_ENV) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $$($(1)_DIR)/logs/5_2_route.log
	$$(foreach step,$$($(1)_ROUTE_STEPS),cp $$($(1)_DIR)/5_2_route.odb \
	    $$($(1)_DIR)/5_2_route.before_$$(basename $$(notdir $$(step))).odb; \
	    $$($(1)_ENV) $(OPENROAD) $$(step) 2>&1 \
	    | tee $$($(1)_DIR)/logs/5_2_route.$$(basename $$(notdir $$(step))).log;)

# Hold repair on the routed database, with sign-off's extraction
$$($(1)_STAMP)/5_3_eco: $$($(1)_DIR)/5_2_route.odb flow/eco.tcl flow/extract.tcl $$($(1)_SDC)/$$($(1)_DESIGN).func.sdc \
        $$($(1)_SET) $(COMMON) $$($(1)_VIEWS) $$($(1)_ECO_STEPS) $$($(1)_ECO_SOURCES) FORCE
	$$(call stamp,$$($(1)_ENV))
$$($(1)_DIR)/5_3_eco.odb: $$($(1)_STAMP)/5_3_eco
	$$($(1)_ENV) $(OPENROAD) flow/eco.tcl 2>&1 | tee $$($(1)_DIR)/logs/5_3_eco.log
	$$(foreach step,$$($(1)_ECO_STEPS),cp $$($(1)_DIR)/5_3_eco.odb \
	    $$($(1)_DIR)/5_3_eco.before_$$(basename $$(notdir $$(step))).odb; \
	    $$($(1)_ENV) $(OPENROAD) $$(step) 2>&1 \
	    | tee $$($(1)_DIR)/logs/5_3_eco.$$(basename $$(notdir $$(step))).log;)

# Final database, DEF, netlist and GDS
$$($(1)_STAMP)/6_final: $$($(1)_DIR)/5_3_eco.odb flow/final.tcl $(COMMON) FORCE
	$$(call stamp,$$($(1)_ENV))
$$($(1)_DIR)/6_final.odb: $$($(1)_STAMP)/6_final
	$$($(1)_ENV) $(OPENROAD) flow/final.tcl 2>&1 | tee $$($(1)_DIR)/logs/6_final.log
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb flow/stream.py $$($(1)_GDS)
	klayout -zz -rd design=$$($(1)_DESIGN) -rd def_file=$$($(1)_DIR)/6_final.def \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $$($(1)_LEFS)" -rd gds_files="$(CELL_GDS) $$($(1)_GDS)" \
	    -rd platform=$(PLATFORM_DIR) -rd out_file=$$@ -r flow/stream.py 2>&1 \
	    | tee $$($(1)_DIR)/logs/6_stream.log

# Clock tree and final reports, one a mode
$$($(1)_STAMP)/4_report.%: $$($(1)_DIR)/4_cts.odb flow/report.tcl $$($(1)_SDC)/$$($(1)_DESIGN).%.sdc \
        $(COMMON) $$($(1)_VIEWS) FORCE
	$$(call stamp,$$($(1)_ENV))
$$($(1)_DIR)/reports/4_cts.%.rpt: $$($(1)_STAMP)/4_report.%
	$$($(1)_ENV) STAGE=4_cts MODE=$$* $(OPENROAD) flow/report.tcl 2>&1 \
	    | tee $$($(1)_DIR)/logs/4_report.$$*.log
$$($(1)_STAMP)/6_report.%: $$($(1)_DIR)/6_final.odb flow/report.tcl $$($(1)_SDC)/$$($(1)_DESIGN).%.sdc \
        $(COMMON) $$($(1)_VIEWS) FORCE
	$$(call stamp,$$($(1)_ENV))
$$($(1)_DIR)/reports/6_final.%.rpt: $$($(1)_STAMP)/6_report.%
	$$($(1)_ENV) STAGE=6_final MODE=$$* $(OPENROAD) flow/report.tcl 2>&1 \
	    | tee $$($(1)_DIR)/logs/6_report.$$*.log

# Own checks of the latest database: clock tree, hold share, chains, picture
.PHONY: hold-share-$(2) scan-flush-$(2) image-$(2) antenna-gds-$(2)
hold-share-$(2):
	scripts/hold_share.py $(1)
# Antenna rules on the GDS, with the metal and gates inside the macros
antenna-gds-$(2):
	scripts/antenna_gds.py $(1) --build $(BUILD)
scan-flush-$(2):
	scripts/scan_flush.py $(1)
image-$(2):
	scripts/layout_image.py $(1)

.PHONY: synth-$(2) scan-$(2) floorplan-$(2) pdn-$(2) place-$(2)
.PHONY: cts-$(2) grt-$(2) route-$(2) eco-$(2) final-$(2)
synth-$(2):     $$($(1)_DIR)/1_synth.v
scan-$(2):      $$($(1)_DIR)/2_1_scan.odb
floorplan-$(2): $$($(1)_DIR)/2_2_floorplan.odb
pdn-$(2):       $$($(1)_DIR)/2_3_pdn.odb
place-$(2):     $$($(1)_DIR)/3_place.odb \
                $$($(1)_DIR)/reports/3_place.func.rpt $$($(1)_DIR)/reports/3_place.shift.rpt
cts-$(2):       $$($(1)_DIR)/4_cts.odb \
                $$($(1)_DIR)/reports/4_cts.func.rpt $$($(1)_DIR)/reports/4_cts.shift.rpt
grt-$(2):       $$($(1)_DIR)/5_1_grt.odb
route-$(2):     $$($(1)_DIR)/5_2_route.odb
eco-$(2):       $$($(1)_DIR)/5_3_eco.odb
final-$(2):     $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.gds \
                $$($(1)_DIR)/reports/6_final.func.rpt $$($(1)_DIR)/reports/6_final.shift.rpt
endef

# ---------------------------------------------------------------
# Channel partition
# ---------------------------------------------------------------
# The channel is synthesized from its own files alone, because Yosys
# numbers its internal names over every file read, so a change in a
# top-only file would rename the channel's cells and rebuild it
ibfb_channel_RTL       := $(addprefix $(RTL)/,ibfb_pkg.sv ibfb_sram_2p.sv ibfb_clock_gate.sv \
                          ibfb_reset_sync.sv ibfb_prefix_adder.sv ibfb_carry_save.sv ibfb_multiplier.sv \
                          ibfb_priming.sv ibfb_combiner.sv ibfb_filter.sv ibfb_notch.sv ibfb_gain.sv \
                          ibfb_coeff.sv ibfb_channel.sv)
ibfb_channel_LEFS      := $(SRAM_LEF)
ibfb_channel_LIBS_SLOW := $(SRAM)_slow_1p08V_125C.lib
ibfb_channel_LIBS_TYP  := $(SRAM)_typ_1p20V_25C.lib
ibfb_channel_LIBS_FAST := $(SRAM)_fast_1p32V_m55C.lib
ibfb_channel_GDS       := $(SRAM_GDS)
ibfb_channel_BLOCKS    :=
ibfb_channel_VIEWS     :=

$(eval $(call level,ibfb_channel,channel))

# Abstract of the routed channel for the top: LEF, with the gate area
# behind each input (flow/abstract_antenna.py), and one Liberty view
# for each corner (functional mode) and for each corner in shift mode,
# each view written in a session of its own
# $(1) level of the partition, $(2) short name
define partition_views
$(1)_VIEW_DIR  := $$($(1)_DIR)/views
$(1)_VIEW_LIBS := $$(foreach view,slow typ fast shift_slow shift_typ shift_fast,\
                  $$($(1)_VIEW_DIR)/$$($(1)_DESIGN)_$$(view).lib)

$$($(1)_STAMP)/views: $$($(1)_DIR)/6_final.odb flow/views.tcl flow/derate_view.py flow/pin_access.tcl \
        flow/abstract_antenna.py \
        $$($(1)_SDC)/$$($(1)_DESIGN).func.sdc $$($(1)_SDC)/$$($(1)_DESIGN).shift.sdc $(COMMON) FORCE
	$$(call stamp,$$($(1)_ENV))
$$($(1)_VIEW_DIR)/$$($(1)_DESIGN).lef: $$($(1)_STAMP)/views
	@mkdir -p $$($(1)_VIEW_DIR)
	$$($(1)_ENV) VIEW_DIR=$$($(1)_VIEW_DIR) VIEW=lef $(OPENROAD) flow/views.tcl 2>&1 \
	    | tee $$($(1)_DIR)/logs/views.lef.log
	$$($(1)_ENV) flow/stage_env.sh openroad -python -no_splash -exit flow/abstract_antenna.py \
	    $$($(1)_DIR)/6_final.odb $$@ 2>&1 | tee -a $$($(1)_DIR)/logs/views.lef.log
$$($(1)_VIEW_DIR)/$$($(1)_DESIGN)_%.lib: $$($(1)_STAMP)/views
	@mkdir -p $$($(1)_VIEW_DIR)
	$$($(1)_ENV) VIEW_DIR=$$($(1)_VIEW_DIR) VIEW=$$* $(OPENROAD) flow/views.tcl 2>&1 \
	    | tee $$($(1)_DIR)/logs/views.$$*.log

.PHONY: views-$(2)
views-$(2): $$($(1)_VIEW_DIR)/$$($(1)_DESIGN).lef $$($(1)_VIEW_LIBS)
endef

$(eval $(call partition_views,ibfb_channel,channel))
CHANNEL_VIEWS := $(ibfb_channel_VIEW_DIR)
VIEW_LIBS     := $(ibfb_channel_VIEW_LIBS)

# The channel's clock figures alone; the top's are flat timing's
.PHONY: clock-report-channel
clock-report-channel:
	$(ibfb_channel_ENV) scripts/clock_report.py ibfb_channel

# ---------------------------------------------------------------
# Top, with the channel as a hardened block
# ---------------------------------------------------------------
ibfb_RTL       := $(RTL_FILES)
ibfb_LEFS      := $(SRAM_LEF) $(CHANNEL_VIEWS)/ibfb_channel.lef
ibfb_LIBS_SLOW := $(SRAM)_slow_1p08V_125C.lib
ibfb_LIBS_TYP  := $(SRAM)_typ_1p20V_25C.lib
ibfb_LIBS_FAST := $(SRAM)_fast_1p32V_m55C.lib
ibfb_BLOCKS    := $(CHANNEL_VIEWS)
ibfb_GDS       := $(SRAM_GDS) $(BUILD)/ibfb_channel/6_final.gds
ibfb_VIEWS     := $(CHANNEL_VIEWS)/ibfb_channel.lef $(VIEW_LIBS)
# Steps of the top alone, each rewriting its stage's database: the clk_ahb
# registers into the strip, the scan chains through the channels and the
# clock tree's blockages after placement; after the tree its leaves and its balance against the
# channels, then antenna diodes at the channels' and SRAMs' pins, the test nets'
# buffers and electrical margins, hold in shift, and the diodes that the
# repairs left wanting; after routing the
# register sinks once more
ibfb_PLACE_STEPS := flow/top_ahb_strip.tcl flow/stitch_top.tcl flow/top_tree_prep.tcl
ibfb_CTS_STEPS   := flow/top_tree_tune.tcl flow/top_route_prep.tcl flow/edge_diodes.tcl \
                    flow/top_repair.tcl flow/top_shift_hold.tcl flow/edge_diodes_again.tcl
# The register sinks balanced once more on the routed database, then hold
# in shift and the clock nets over the fanout limit split, each with
# sign-off's parasitics
ibfb_CTS_SOURCES   := flow/top_clock.tcl flow/edge_diodes.tcl
ibfb_ROUTE_STEPS   := flow/top_clock_eco.tcl
ibfb_ROUTE_SOURCES := flow/top_clock.tcl flow/eco_route.tcl flow/extract.tcl
ibfb_ECO_STEPS     := flow/top_eco_shift.tcl flow/clock_fanout.tcl
ibfb_ECO_SOURCES   := flow/eco_route.tcl flow/top_clock.tcl flow/extract.tcl

$(eval $(call level,ibfb,top))

# ---------------------------------------------------------------
# Both levels
# ---------------------------------------------------------------
.PHONY: synth place
synth: synth-channel synth-top
place: place-channel place-top

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
.PHONY: ci bench formal signoff fault-clock-span fault-joined-parasitics fault-antenna-gds
ci:
	scripts/ci.sh

# Every level from its RTL to GDS, sign-off of each and the own checks
signoff:
	scripts/signoff_all.sh

bench:
	tb/run.sh

# Proof of the register bridge handshake, and its covers
formal:
	sby -f -d $(BUILD)/formal/prove tb/ibfb_bridge_formal.sby prove
	sby -f -d $(BUILD)/formal/cover tb/ibfb_bridge_formal.sby cover

# Fault of the top's clock span check: one register moved far from its
# leaf on the clock tree stage must stop the check
fault-clock-span:
	$(ibfb_ENV) $(OPENROAD) tests/faults/clock_span_far_sink.tcl

# Fault of the joined-net check of flat timing: the channel's parasitics
# read with their coupling capacitors grounded must stop the check
fault-joined-parasitics:
	BUILD=$(BUILD) CELL_LIB=$(CELL_LIB_SLOW) SRAM_LIB=$(SRAM)_slow_1p08V_125C.lib \
	    sta -no_init -no_splash -exit tests/faults/joined_parasitics_grounded.tcl

# Fault of the antenna check on the GDS: wires on an SRAM's pin and on an
# inverter's input must stop it, and a diode beside the wire must not
fault-antenna-gds:
	scripts/antenna_gds.py --fault --build $(BUILD)

# Flat timing, view check, figures and reset simulation of a top level:
# $(1) level, $(2) ending of its targets and folders, none for ibfb
define top_checks
.PHONY: flat-timing$(2) view-check$(2) level-figures$(2) reset-x$(2) reset-x-final$(2)
flat-timing$(2):
	scripts/flat_timing.py --level $(1) --build $$(BUILD)

# The partition's timing views against the flat sessions of flat-timing$(2)
view-check$(2):
	scripts/view_check.py --level $(1) --build $$(BUILD)

level-figures$(2):
	scripts/level_figures.py --top $(1) --build $$(BUILD)

reset-x$(2):
	scripts/check_reset_x.sh $$(BUILD)/reset_x$(subst -,_,$(2)) --level $(1)

reset-x-final$(2):
	scripts/check_reset_x.sh $$(BUILD)/reset_x_final$(subst -,_,$(2)) --level $(1) --final
endef

$(eval $(call top_checks,ibfb,))

# ---------------------------------------------------------------
# The 128 MHz grade, and the hand-off views, model check and hold
# reports
# ---------------------------------------------------------------
# The hand-off views come last, because they take the directories and
# environment of whichever level HANDOFF_LEVEL names when they are read
include mk/g128.mk
include mk/handoff.mk
