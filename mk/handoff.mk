# ---------------------------------------------------------------
# handoff.mk : hand-off views, model check and hold reports
# ---------------------------------------------------------------

# Top level of the views: ibfb, or with HANDOFF_LEVEL=ibfb_g128 or the
# targets ending in -g128 the 128 MHz grade's. Both hold the design ibfb
# and write views of that name, so each level has folders of its own,
# told apart by their ending.
HANDOFF_LEVEL            ?= ibfb
HANDOFF_TAG_ibfb         :=
HANDOFF_TAG_ibfb_g128    := -g128
HANDOFF_TOPS             := ibfb ibfb_g128
ifeq ($(filter $(HANDOFF_TOPS),$(HANDOFF_LEVEL)),)
$(error HANDOFF_LEVEL is one of $(HANDOFF_TOPS), not $(HANDOFF_LEVEL))
endif
HANDOFF_FOLDER_ibfb      := $(BUILD)/handoff$(HANDOFF_TAG_ibfb)
HANDOFF_FOLDER_ibfb_g128 := $(BUILD)/handoff$(HANDOFF_TAG_ibfb_g128)

HANDOFF            := $(HANDOFF_FOLDER_$(HANDOFF_LEVEL))
HANDOFF_CHECK_WORK := $(BUILD)/h-check$(HANDOFF_TAG_$(HANDOFF_LEVEL))
HANDOFF_MODEL_WORK := $(BUILD)/h-model$(HANDOFF_TAG_$(HANDOFF_LEVEL))
HANDOFF_TOP_DIR    := $($(HANDOFF_LEVEL)_DIR)

# The top's partition, from scripts/levels.py
HANDOFF_PARTITION  := $(shell python3 scripts/levels.py $(HANDOFF_LEVEL) partition)
ifeq ($(HANDOFF_PARTITION),)
$(error scripts/levels.py gives no partition of $(HANDOFF_LEVEL))
endif
HANDOFF_CHANNEL_DIR   := $($(HANDOFF_PARTITION)_DIR)
HANDOFF_CHANNEL_VIEWS := $($(HANDOFF_PARTITION)_VIEW_DIR)
HANDOFF_THREADS  := 4
HANDOFF_MODES    := func shift
HANDOFF_CORNERS  := slow typ fast
HANDOFF_OPENROAD := openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA      := sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_LOGS     := $(HANDOFF)/logs

# Mode and corner of a model's file name, and the channel view's name
handoff_mode   = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_view   = $(patsubst func_%,%,$(1))

# Inputs of each level, the flow's final files
# They are hashed into a stamp rather than named as prerequisites, so that
# no hand-off target starts the flow that builds them.
ibfb_channel_HANDOFF_INPUTS := $(addprefix $(HANDOFF_CHANNEL_DIR)/6_final.,odb v gds) \
                               $(HANDOFF_CHANNEL_VIEWS)/ibfb_channel.lef
ibfb_HANDOFF_INPUTS         := $(addprefix $(HANDOFF_TOP_DIR)/6_final.,odb v gds)

# ---------------------------------------------------------------
# Parasitics, constraints and netlist of one level
# ---------------------------------------------------------------
# $(1) design, $(2) the partition's models for the top, or empty, $(3)
# the level's folder, $(4) the level
define handoff_level
$(1)_HANDOFF_ENV   = $$($(4)_ENV) THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF) PARTITION_MODEL=$(2)
$(1)_HANDOFF_STAMP := $(HANDOFF)/stamps/$(1)
$(1)_HANDOFF_SPEF  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(1).$(corner).spef)
$(1)_HANDOFF_LIBS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                      $(HANDOFF)/lib/$(1)_$(mode)_$(corner).lib))
$(1)_HANDOFF_SDC   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(1).$(mode).sdc)

$$($(1)_HANDOFF_STAMP): FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_HANDOFF_INPUTS) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

# One extraction for the three corners
$$($(1)_HANDOFF_SPEF) &: $$($(1)_HANDOFF_STAMP) scripts/handoff_views.tcl $(COMMON)
	@mkdir -p $(HANDOFF)/spef $(HANDOFF_LOGS)
	$$($(1)_HANDOFF_ENV) VIEW=spef $(HANDOFF_OPENROAD) scripts/handoff_views.tcl 2>&1 \
	    | tee $(HANDOFF_LOGS)/$(1).spef.log

$$($(1)_HANDOFF_SDC): $(HANDOFF)/sdc/$(1).%.sdc: $$($(1)_HANDOFF_SPEF) $$($(4)_SDC)/$(1).%.sdc \
        scripts/handoff_views.tcl $(COMMON) $(if $(2),$(foreach corner,$(HANDOFF_CORNERS),$(2)_%_$(corner).lib))
	@mkdir -p $(HANDOFF)/sdc
	$$($(1)_HANDOFF_ENV) VIEW=sdc MODE=$$* $(HANDOFF_OPENROAD) scripts/handoff_views.tcl 2>&1 \
	    | tee $(HANDOFF_LOGS)/$(1).$$*.sdc.log

$(HANDOFF)/verilog/$(1).v: $$($(1)_HANDOFF_STAMP)
	@mkdir -p $$(@D)
	cp $(3)/6_final.v $$@
endef

$(eval $(call handoff_level,ibfb_channel,,$(HANDOFF_CHANNEL_DIR),$(HANDOFF_PARTITION)))
$(eval $(call handoff_level,ibfb,$(HANDOFF)/lib/ibfb_channel,$(HANDOFF_TOP_DIR),$(HANDOFF_LEVEL)))

# ---------------------------------------------------------------
# Timing models, one mode and corner a session
# ---------------------------------------------------------------
# The channel's are the flow's own views, which the top is built with, and
# must postdate its final database
$(ibfb_channel_HANDOFF_LIBS): $(HANDOFF)/lib/ibfb_channel_%.lib: $(ibfb_channel_HANDOFF_STAMP)
	@mkdir -p $(@D)
	@test $(HANDOFF_CHANNEL_VIEWS)/ibfb_channel_$(call handoff_view,$*).lib -nt $(HANDOFF_CHANNEL_DIR)/6_final.odb || \
	    { echo "$(HANDOFF_CHANNEL_VIEWS)/ibfb_channel_$(call handoff_view,$*).lib predates the channel's final database"; exit 1; }
	cp $(HANDOFF_CHANNEL_VIEWS)/ibfb_channel_$(call handoff_view,$*).lib $@

# The top's, timed flat with the channel's netlist and parasitics in
# OpenSTA, one mode and corner a session
$(ibfb_HANDOFF_LIBS): $(HANDOFF)/lib/ibfb_%.lib: $(ibfb_HANDOFF_SPEF) $(ibfb_channel_HANDOFF_SPEF) \
        $(HANDOFF)/verilog/ibfb.v $(HANDOFF)/verilog/ibfb_channel.v \
        $(ibfb_HANDOFF_SDC) scripts/handoff_views.tcl scripts/joined_parasitics.tcl flow/derate_view.py
	$(ibfb_HANDOFF_ENV) PARTITION=ibfb_channel VIEW=lib MODE=$(call handoff_mode,$*) \
	    CORNER=$(call handoff_corner,$*) $(HANDOFF_STA) scripts/handoff_views.tcl 2>&1 \
	    | tee $(HANDOFF_LOGS)/ibfb.$*.lib.log

# ---------------------------------------------------------------
# Abstracts and layout
# ---------------------------------------------------------------
# The channel's abstract as the flow wrote it, which must postdate its
# final database
$(HANDOFF)/lef/ibfb_channel.lef: $(ibfb_channel_HANDOFF_STAMP)
	@mkdir -p $(@D)
	@test $(HANDOFF_CHANNEL_VIEWS)/ibfb_channel.lef -nt $(HANDOFF_CHANNEL_DIR)/6_final.odb || \
	    { echo "$(HANDOFF_CHANNEL_VIEWS)/ibfb_channel.lef predates the channel's final database"; exit 1; }
	cp $(HANDOFF_CHANNEL_VIEWS)/ibfb_channel.lef $@

$(HANDOFF)/lef/ibfb.lef: $(ibfb_HANDOFF_STAMP) scripts/handoff_views.tcl flow/pin_access.tcl \
        flow/abstract_antenna.py $(COMMON)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(ibfb_HANDOFF_ENV) VIEW=lef $(HANDOFF_OPENROAD) scripts/handoff_views.tcl 2>&1 \
	    | tee $(HANDOFF_LOGS)/ibfb.lef.log
	openroad -python -no_splash -exit flow/abstract_antenna.py $(HANDOFF_TOP_DIR)/6_final.odb $@ 2>&1 \
	    | tee -a $(HANDOFF_LOGS)/ibfb.lef.log

$(HANDOFF)/gds/ibfb.gds: $(ibfb_HANDOFF_STAMP) $(ibfb_channel_HANDOFF_STAMP) scripts/handoff_gds.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	klayout -zz -rd top_gds=$(HANDOFF_TOP_DIR)/6_final.gds -rd channel_gds=$(HANDOFF_CHANNEL_DIR)/6_final.gds \
	    -rd out_file=$@ -r scripts/handoff_gds.py 2>&1 | tee $(HANDOFF_LOGS)/gds.log

HANDOFF_TIMING := $(foreach level,ibfb_channel ibfb,$($(level)_HANDOFF_SPEF) $($(level)_HANDOFF_LIBS) \
                      $($(level)_HANDOFF_SDC) $(HANDOFF)/verilog/$(level).v)
HANDOFF_VIEWS  := $(HANDOFF)/gds/ibfb.gds $(HANDOFF)/lef/ibfb.lef $(HANDOFF)/lef/ibfb_channel.lef \
                  $(HANDOFF_TIMING)

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------
.PHONY: handoff handoff-views handoff-check model-check hold-report-channel hold-report-top
.PHONY: handoff-g128 handoff-views-g128 handoff-check-g128 model-check-g128

handoff: handoff-views
	scripts/handoff_check.py --handoff $(HANDOFF) --work $(HANDOFF_CHECK_WORK) --threads $(HANDOFF_THREADS)

handoff-views: $(HANDOFF_VIEWS)

# The block's models take about half an hour a session, so they are
# meant to run side by side (make -j 7 handoff)

handoff-check:
	scripts/handoff_check.py --handoff $(HANDOFF) --work $(HANDOFF_CHECK_WORK) --threads $(HANDOFF_THREADS)

model-check: $(HANDOFF_TIMING)
	scripts/model_check.py --handoff $(HANDOFF) --work $(HANDOFF_MODEL_WORK) --level $(HANDOFF_LEVEL) \
	    --threads $(HANDOFF_THREADS)

# The grade's views and checks in their own folders
handoff-g128 handoff-views-g128 handoff-check-g128 model-check-g128:
	$(MAKE) $(@:-g128=) HANDOFF_LEVEL=ibfb_g128

# The top's report beside its views, the partition's beside the views of
# HANDOFF_LEVEL
hold-report-channel:
	scripts/hold_report.py $(HANDOFF_PARTITION) --build $(BUILD) --out $(HANDOFF)

hold-report-top:
	scripts/hold_report.py ibfb --build $(BUILD) --out $(HANDOFF_FOLDER_ibfb)
