# ---------------------------------------------------------------
# eco.mk : release 1.4, the kick enable as an ECO on release 1.3
# ---------------------------------------------------------------

# Kept for release 1.4, which runs at commit 7126e99. The Makefile no
# longer includes this file.

ECO_DIR     := $(BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN  := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.sh model/*.py)) \
               $(shell find tests/cases tests/channel_cases -type f | sort)

# ---------------------------------------------------------------
# Patched copy of the frozen sources
# ---------------------------------------------------------------
# rtl, tb, model and the test cases are copied and every patch in eco/ is
# applied to the copy, so that the frozen files stay as release 1.3 has them
$(ECO_DIR)/stamps/source: $(ECO_PATCHES) $(ECO_FROZEN) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
$(ECO_SOURCES)/.patched: $(ECO_DIR)/stamps/source
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl tb model $(ECO_SOURCES)/
	cp -r tests/cases tests/channel_cases $(ECO_SOURCES)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCES)/.patched

# ---------------------------------------------------------------
# Stages of the ECO on release 1.3's routed top
# ---------------------------------------------------------------
# The level's own settings, constraints and tail of the flow are the
# top's; only the result folder differs
ECO_LEVEL := $(BUILD)/ibfb_eco
ECO_STAMP := $(ECO_LEVEL)/stamps
ECO_START := $(ibfb_DIR)/6_final.odb
ECO_RTL    = $(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv))
ECO_ENV    = $(ibfb_ENV) RESULT_DIR=$(ECO_LEVEL) REPORT_DIR=$(ECO_LEVEL)/reports
ECO_COMMON := $(COMMON) eco/flow/common.tcl eco/flow/kept.tcl eco/flow/route_step.tcl

# Synthesis of the patched RTL
# The source stamp holds the hash of the patches and the frozen files, so
# it stands for the patched RTL
$(ECO_STAMP)/1_synth: $(ECO_DIR)/stamps/source flow/synth.tcl flow/abc.script $(ibfb_SET) $(KIT_FILES) FORCE
	$(call stamp,$(ECO_ENV))
$(ECO_LEVEL)/1_synth.v: $(ECO_STAMP)/1_synth | $(ECO_SOURCES)/.patched
	@mkdir -p $(ECO_LEVEL)/reports $(ECO_LEVEL)/logs
	$(ECO_ENV) RTL_FILES="$(ECO_RTL)" SYNTH_MACRO_LIBERTY="$(ibfb_LIBS_SLOW)" \
	    $(YOSYS) -l $(ECO_LEVEL)/logs/1_synth.log -c flow/synth.tcl

# Functional patch: the changed cones copied in, dead gates swept
$(ECO_STAMP)/eco_1_logic: $(ECO_LEVEL)/1_synth.v $(ECO_START) eco/flow/logic.py eco/rename.txt FORCE
	$(call stamp,$(ECO_ENV))
$(ECO_LEVEL)/eco_1_logic.odb: $(ECO_STAMP)/eco_1_logic
	$(ECO_ENV) flow/stage_env.sh openroad -python -no_init -exit eco/flow/logic.py $(ECO_START) \
	    $(ECO_LEVEL)/1_synth.v eco/rename.txt $@ $(ECO_LEVEL)/eco_1_logic.json 2>&1 \
	    | tee $(ECO_LEVEL)/logs/eco_1_logic.log

# Placement of the new cells, their clock leaves and scan links
$(ECO_STAMP)/eco_2_place: $(ECO_LEVEL)/eco_1_logic.odb eco/flow/place.tcl $(ibfb_SET) $(ECO_COMMON) $(ibfb_VIEWS) FORCE
	$(call stamp,$(ECO_ENV))
$(ECO_LEVEL)/eco_2_place.odb: $(ECO_STAMP)/eco_2_place
	$(ECO_ENV) $(OPENROAD) eco/flow/place.tcl 2>&1 | tee $(ECO_LEVEL)/logs/eco_2_place.log

# Global routing of the touched nets
$(ECO_STAMP)/eco_3_global: $(ECO_LEVEL)/eco_2_place.odb eco/flow/global.tcl $(ibfb_SET) $(ECO_COMMON) $(ibfb_VIEWS) FORCE
	$(call stamp,$(ECO_ENV))
$(ECO_LEVEL)/eco_3_global.odb: $(ECO_STAMP)/eco_3_global
	$(ECO_ENV) $(OPENROAD) eco/flow/global.tcl 2>&1 | tee $(ECO_LEVEL)/logs/eco_3_global.log

# Detailed routing, antennas and fill
$(ECO_STAMP)/eco_3_route: $(ECO_LEVEL)/eco_3_global.odb eco/flow/route.tcl $(ibfb_SET) $(ECO_COMMON) $(ibfb_VIEWS) FORCE
	$(call stamp,$(ECO_ENV))
$(ECO_LEVEL)/eco_3_route.odb: $(ECO_STAMP)/eco_3_route
	$(ECO_ENV) $(OPENROAD) eco/flow/route.tcl 2>&1 | tee $(ECO_LEVEL)/logs/eco_3_route.log

# Setup repair on sign-off's extraction, routed again
$(ECO_STAMP)/eco_4_setup: $(ECO_LEVEL)/eco_3_route.odb eco/flow/setup.tcl flow/extract.tcl \
        constraints/ibfb.func.sdc $(ibfb_SET) $(ECO_COMMON) $(ibfb_VIEWS) FORCE
	$(call stamp,$(ECO_ENV))
$(ECO_LEVEL)/eco_4_setup.odb: $(ECO_STAMP)/eco_4_setup
	$(ECO_ENV) $(OPENROAD) eco/flow/setup.tcl 2>&1 | tee $(ECO_LEVEL)/logs/eco_4_setup.log

# Hold and electrical repair on sign-off's extraction, written as the
# stage that the top's final step reads
$(ECO_STAMP)/5_3_eco: $(ECO_LEVEL)/eco_4_setup.odb eco/flow/repair.tcl flow/extract.tcl \
        constraints/ibfb.func.sdc constraints/ibfb.shift.sdc $(ibfb_SET) $(ECO_COMMON) $(ibfb_VIEWS) FORCE
	$(call stamp,$(ECO_ENV))
$(ECO_LEVEL)/5_3_eco.odb: $(ECO_STAMP)/5_3_eco
	$(ECO_ENV) $(OPENROAD) eco/flow/repair.tcl 2>&1 | tee $(ECO_LEVEL)/logs/5_3_eco.log

# Final database, DEF, netlist, GDS and reports, by the top's own steps
$(ECO_STAMP)/6_final: $(ECO_LEVEL)/5_3_eco.odb flow/final.tcl $(COMMON) FORCE
	$(call stamp,$(ECO_ENV))
$(ECO_LEVEL)/6_final.odb: $(ECO_STAMP)/6_final
	$(ECO_ENV) $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO_LEVEL)/logs/6_final.log
$(ECO_LEVEL)/6_final.gds: $(ECO_LEVEL)/6_final.odb flow/stream.py $(ibfb_GDS)
	klayout -zz -rd design=ibfb -rd def_file=$(ECO_LEVEL)/6_final.def \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(ibfb_LEFS)" -rd gds_files="$(CELL_GDS) $(ibfb_GDS)" \
	    -rd platform=$(PLATFORM_DIR) -rd out_file=$@ -r flow/stream.py 2>&1 \
	    | tee $(ECO_LEVEL)/logs/6_stream.log
$(ECO_STAMP)/6_report.%: $(ECO_LEVEL)/6_final.odb flow/report.tcl constraints/ibfb.%.sdc $(COMMON) $(ibfb_VIEWS) FORCE
	$(call stamp,$(ECO_ENV))
$(ECO_LEVEL)/reports/6_final.%.rpt: $(ECO_STAMP)/6_report.%
	$(ECO_ENV) STAGE=6_final MODE=$* $(OPENROAD) flow/report.tcl 2>&1 | tee $(ECO_LEVEL)/logs/6_report.$*.log

.PHONY: synth-eco logic-eco place-eco global-eco route-eco setup-eco repair-eco final-eco
synth-eco:  $(ECO_LEVEL)/1_synth.v
logic-eco:  $(ECO_LEVEL)/eco_1_logic.odb
place-eco:  $(ECO_LEVEL)/eco_2_place.odb
global-eco: $(ECO_LEVEL)/eco_3_global.odb
route-eco:  $(ECO_LEVEL)/eco_3_route.odb
setup-eco:  $(ECO_LEVEL)/eco_4_setup.odb
repair-eco: $(ECO_LEVEL)/5_3_eco.odb
final-eco:  $(ECO_LEVEL)/6_final.odb $(ECO_LEVEL)/6_final.gds \
            $(ECO_LEVEL)/reports/6_final.func.rpt $(ECO_LEVEL)/reports/6_final.shift.rpt
