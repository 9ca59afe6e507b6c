# ================================================================
# Makefile  Flow of the slice and the top
# ================================================================

include tools/tools.mk

THREADS   ?= 4
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export THREADS PDK_ROOT FLOW_HOME

B ?= build
export BUILD_ROOT := $(B)

.DELETE_ON_ERROR:
.PHONY: all FORCE

all: place-slice abstract-slice gds-slice views-slice place-top gds-top

FORCE:

# ================================================================
# Content hashes
# ================================================================
# A stage runs again when the hash of its inputs changes. The hash
# file is only rewritten then, so its date follows the content alone.
# $(1) hash file, $(2) input files, $(3) settings text
define write_hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(sort $(2)) | sed 's/ .*//'; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# ================================================================
# Kit views made at run time
# ================================================================
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS    := sky130_sram_2kbyte_1rw1r_32x512_8 \
            sky130_sram_1kbyte_1rw1r_8x1024_8 \
            sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(SRAMS:%=$(B)/kit/%.lib)
SRAM_LEFS := $(SRAMS:%=$(B)/kit/%.lef)

# The 0.04 ns slew limit on address and mask pins stops repair, since
# no cell meets it. The SDC sets a max transition there instead.
$(B)/kit/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The macros' inputs carry no antenna gate area, so the router would
# not protect them. A gate area of 0.06 um2 a pin stands in for it.
$(B)/kit/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(dir $@)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# ================================================================
# Levels
# ================================================================
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
rtl_files    = $(or $(call design_files,$(1)),$(wildcard rtl/*.sv))

CORNERS := ss_100C_1v60 ss_n40C_1v60 ss_n40C_1v76 tt_025C_1v80 ff_n40C_1v95

SLICE_VIEW_LEF := $(B)/spc_slice/abstract/spc_slice.lef
SLICE_VIEW_LIB  = $(B)/spc_slice/abstract/spc_slice_$(1).lib
budget_views    = $(foreach corner,$(CORNERS),$(foreach side,max min,$(B)/spc_slice/budget/$(1)_$(corner)_$(side).lib))

# Slice
RTL_spc_slice         := $(call rtl_files,spc_slice)
SYNTH_LIBS_spc_slice  :=
SYNTH_LEFS_spc_slice  :=
SYNTH_BOXES_spc_slice :=
SYNTH_RESETS_spc_slice := rst_n
VIEWS_spc_slice       :=
SYNTH_PARAMS_spc_slice  :=
SYNTH_DEFINES_spc_slice := $(if $(LANES),SPC_LANES=$(LANES))

# Top, against the slice abstract and the run-time SRAM views
RTL_spc_top           := $(call rtl_files,spc_top)
SYNTH_LIBS_spc_top    := $(call SLICE_VIEW_LIB,ss_100C_1v60) $(SRAM_LIBS)
SYNTH_LEFS_spc_top    := $(SLICE_VIEW_LEF) $(SRAM_LEFS)
SYNTH_BOXES_spc_top   := spc_slice
SYNTH_RESETS_spc_top  := rst_n sc_rst_n
VIEWS_spc_top         := $(SLICE_VIEW_LEF) $(foreach corner,$(CORNERS),$(call SLICE_VIEW_LIB,$(corner))) \
                         $(SRAM_LIBS) $(SRAM_LEFS) $(call budget_views,abstract)
SYNTH_PARAMS_spc_top  :=
SYNTH_DEFINES_spc_top := $(if $(LANES),SPC_LANES=$(LANES))

# ================================================================
# Synthesis
# ================================================================
define synth_rule
$(B)/$(1)/synth.hash: $$(RTL_$(1)) constraints/$(1).sdc tools/synth.tcl $$(SYNTH_LIBS_$(1)) $$(SYNTH_LEFS_$(1)) FORCE
	$$(call write_hash,$$@,$$(RTL_$(1)) constraints/$(1).sdc tools/synth.tcl $$(SYNTH_LIBS_$(1)) $$(SYNTH_LEFS_$(1)),$$(TOOL_VERSIONS) $(THREADS) $$(SYNTH_PARAMS_$(1)) $$(SYNTH_DEFINES_$(1)) $$(SYNTH_RESETS_$(1)))

$(B)/$(1)/synth.v: $(B)/$(1)/synth.hash
	@echo "== $(1) synth"
	@SYNTH_TOP=$(1) SYNTH_DIR=$(B)/$(1)/synth SYNTH_OUT=$$@ SYNTH_SDC=constraints/$(1).sdc \
	 SYNTH_FILES="$$(RTL_$(1))" SYNTH_PARAMS="$$(SYNTH_PARAMS_$(1))" SYNTH_DEFINES="$$(SYNTH_DEFINES_$(1))" SYNTH_BLACKBOXES="$$(SYNTH_BOXES_$(1))" SYNTH_RESETS="$$(SYNTH_RESETS_$(1))" \
	 SYNTH_MACRO_LIBS="$$(SYNTH_LIBS_$(1))" SYNTH_MACRO_LEFS="$$(SYNTH_LEFS_$(1))" \
	 $$(call SYNTH_RUN,$(B)/$(1)/synth.log) || { tail -40 $(B)/$(1)/synth.log; exit 1; }
	@cat $(B)/$(1)/synth/counts.txt
endef

$(foreach level,spc_slice spc_top,$(eval $(call synth_rule,$(level))))

.PHONY: synth-slice synth-top
synth-slice: $(B)/spc_slice/synth.v
synth-top: $(B)/spc_top/synth.v

# Trial synthesis of the slice at each LANES value, beside the flow
LANES_TRIALS ?= 5 6 7
.PHONY: lanes-slice
lanes-slice: $(LANES_TRIALS:%=$(B)/spc_slice/lanes/%/counts.txt)
	@for lanes in $(LANES_TRIALS); do echo "LANES=$$lanes"; cat $(B)/spc_slice/lanes/$$lanes/counts.txt; done

$(B)/spc_slice/lanes/%/counts.txt: $(RTL_spc_slice) constraints/spc_slice.sdc tools/synth.tcl
	@mkdir -p $(dir $@)
	@SYNTH_TOP=spc_slice SYNTH_DIR=$(dir $@) SYNTH_OUT=$(dir $@)synth.v SYNTH_SDC=constraints/spc_slice.sdc \
	 SYNTH_FILES="$(RTL_spc_slice)" SYNTH_PARAMS="LANES=$*" SYNTH_BLACKBOXES= SYNTH_RESETS=rst_n SYNTH_MACRO_LIBS= SYNTH_MACRO_LEFS= \
	 $(call SYNTH_RUN,$(dir $@)synth.log) || { tail -40 $(dir $@)synth.log; exit 1; }

# ================================================================
# Stages
# ================================================================
STAGES := floorplan scan_swap pins pdn taps place \
          scan_stitch cts global_route route eco fill final

previous_floorplan    := synth.v
previous_scan_swap    := floorplan.odb
previous_pins         := scan_swap.odb
previous_pdn          := pins.odb
previous_taps         := pdn.odb
previous_place        := taps.odb
previous_scan_stitch  := place.odb
previous_cts          := scan_stitch.odb
previous_global_route := cts.odb
previous_route        := global_route.odb
previous_eco          := route.odb
previous_fill         := eco.odb
previous_final        := fill.odb

previous = $(or $(previous_$(2)_$(1)),$(previous_$(2)))

# Stages after placement time both repair corners against the SDC
REPAIR_STAGES := scan_stitch cts global_route route eco final

# Stages whose level script replaces the generic one, scripts that a
# level's stage scripts source, and stages that time the routed slice
OWN_STAGES_spc_top         := place scan_stitch cts eco
LEVEL_SCRIPTS_spc_top      := flow/spc_top/macros.tcl flow/repair.tcl
ROUTED_VIEW_STAGES_spc_top := cts global_route route eco fill final
stage_script = $(if $(filter $(2),$(OWN_STAGES_$(1))),flow/$(1)/$(2).tcl,flow/$(2).tcl)
routed_slice = $(if $(filter $(2),$(ROUTED_VIEW_STAGES_$(1))),$(CORNERS:%=$(B)/spc_slice/spc_slice_%.lib) $(call budget_views,routed))

stage_sources = flow/setup.tcl $(wildcard flow/$(2).tcl) flow/$(1)/settings.tcl $(wildcard flow/$(1)/$(2).tcl) \
                $(LEVEL_SCRIPTS_$(1)) $(call routed_slice,$(1),$(2)) \
                $(if $(filter place,$(2)),constraints/$(1).sdc flow/spares.tcl flow/$(1)/spares.tcl) \
                $(if $(filter $(REPAIR_STAGES),$(2)),constraints/$(1).sdc flow/repair.tcl) $(VIEWS_$(1))

# $(1) level, $(2) stage
define stage_rule
$(B)/$(1)/$(2).hash: $(B)/$(1)/$(call previous,$(1),$(2)) $(call stage_sources,$(1),$(2)) FORCE
	$$(call write_hash,$$@,$(B)/$(1)/$(call previous,$(1),$(2)) $(call stage_sources,$(1),$(2)),$$(TOOL_VERSIONS) $(THREADS))

$(B)/$(1)/$(2).odb: $(B)/$(1)/$(2).hash
	@echo "== $(1) $(2)"
	@LEVEL=$(1) STAGE=$(2) PREVIOUS=$(basename $(call previous,$(1),$(2))) $$(call PNR_RUN,$(call stage_script,$(1),$(2)),$(B)/$(1)/$(2).log) \
	 || { tail -40 $(B)/$(1)/$(2).log; exit 1; }
endef

$(foreach level,spc_slice spc_top,$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

.PHONY: $(foreach stage,$(STAGES),$(stage)-slice $(stage)-top)
$(foreach stage,$(STAGES),$(eval $(stage)-slice: $(B)/spc_slice/$(stage).odb))
$(foreach stage,$(STAGES),$(eval $(stage)-top: $(B)/spc_top/$(stage).odb))

# ================================================================
# Slice abstract
# ================================================================
# The abstract's timing views are written from an SDC without the
# driving cell, which would count into every arc of the views.
$(B)/spc_slice/abstract/spc_slice.sdc: constraints/spc_slice.sdc
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

ABSTRACT_SOURCES := $(B)/spc_slice/scan_stitch.odb $(B)/spc_slice/abstract/spc_slice.sdc \
                    flow/setup.tcl flow/abstract.tcl flow/spc_slice/settings.tcl

$(B)/spc_slice/abstract.hash: $(ABSTRACT_SOURCES) FORCE
	$(call write_hash,$@,$(ABSTRACT_SOURCES),$(TOOL_VERSIONS) $(THREADS))

# One session for the LEF and one for each corner
$(B)/spc_slice/abstract/spc_slice%: $(B)/spc_slice/abstract.hash
	@echo "== spc_slice abstract spc_slice$*"
	@VIEW=$(patsubst _%.lib,%,$(filter-out .lef,$*)) LEVEL=spc_slice STAGE=abstract \
	 $(call PNR_RUN,flow/abstract.tcl,$(B)/spc_slice/abstract/spc_slice$*.log) \
	 || { tail -40 $(B)/spc_slice/abstract/spc_slice$*.log; exit 1; }

.PHONY: abstract-slice
abstract-slice: $(SLICE_VIEW_LEF) $(foreach corner,$(CORNERS),$(call SLICE_VIEW_LIB,$(corner)))

# ================================================================
# Slice views held to the port budgets
# ================================================================
# The top repairs against copies of the slice views whose port arcs
# are no looser than the slice's budgets, one copy for setup and one
# for hold, from the placed abstract before the clock tree and from
# the routed slice after it. An exchange output's budget is the rest
# of the cycle after the neighbour's input budget, so the path between
# two slices is held to the input budget alone and the outputs keep
# their own arcs. Held to both, the path would get no time for its wire.
BUDGET_KEPT := 'left_out[*]' 'right_out[*]'
$(B)/spc_slice/budget/abstract_%_max.lib: $(B)/spc_slice/abstract/spc_slice_%.lib constraints/spc_slice.sdc scripts/budget_view.py
	@mkdir -p $(dir $@)
	@python3 scripts/budget_view.py max $< constraints/spc_slice.sdc $@ $(BUDGET_KEPT)

$(B)/spc_slice/budget/abstract_%_min.lib: $(B)/spc_slice/abstract/spc_slice_%.lib constraints/spc_slice.sdc scripts/budget_view.py
	@mkdir -p $(dir $@)
	@python3 scripts/budget_view.py min $< constraints/spc_slice.sdc $@ $(BUDGET_KEPT)

$(B)/spc_slice/budget/routed_%_max.lib: $(B)/spc_slice/spc_slice_%.lib constraints/spc_slice.sdc scripts/budget_view.py
	@mkdir -p $(dir $@)
	@python3 scripts/budget_view.py max $< constraints/spc_slice.sdc $@ $(BUDGET_KEPT)

$(B)/spc_slice/budget/routed_%_min.lib: $(B)/spc_slice/spc_slice_%.lib constraints/spc_slice.sdc scripts/budget_view.py
	@mkdir -p $(dir $@)
	@python3 scripts/budget_view.py min $< constraints/spc_slice.sdc $@ $(BUDGET_KEPT)

# ================================================================
# Slice layout and hand-off views
# ================================================================
# The routed DEF merged with the kit's cell layouts
KIT_CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
GDS_SOURCES  := $(B)/spc_slice/final.odb flow/gds.py $(KIT_CELL_GDS)

$(B)/spc_slice/gds.hash: $(GDS_SOURCES) FORCE
	$(call write_hash,$@,$(GDS_SOURCES) $(B)/spc_slice/final.def,$(shell klayout -v 2>&1))

$(B)/spc_slice/final.gds: $(B)/spc_slice/gds.hash
	@echo "== spc_slice gds"
	@klayout -zz -r flow/gds.py -rd def_file=$(B)/spc_slice/final.def -rd top=spc_slice -rd out=$@ \
	    -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef" \
	    -rd cells="$(KIT_CELL_GDS)" > $(B)/spc_slice/gds.log 2>&1 \
	 || { tail -20 $(B)/spc_slice/gds.log; rm -f $@; exit 1; }
	@tail -2 $(B)/spc_slice/gds.log

# LEF and one timing view a corner of the routed slice, each corner in
# a session of its own
ROUTED_VIEW_LEF  := $(B)/spc_slice/spc_slice.lef
ROUTED_VIEW_LIBS := $(foreach corner,$(CORNERS),$(B)/spc_slice/spc_slice_$(corner).lib)
VIEWS_SOURCES    := $(B)/spc_slice/final.odb $(B)/spc_slice/abstract/spc_slice.sdc \
                    flow/setup.tcl flow/views.tcl flow/spc_slice/settings.tcl

$(B)/spc_slice/views.hash: $(VIEWS_SOURCES) FORCE
	$(call write_hash,$@,$(VIEWS_SOURCES),$(TOOL_VERSIONS) $(THREADS))

$(ROUTED_VIEW_LEF) $(ROUTED_VIEW_LIBS): $(B)/spc_slice/spc_slice%: $(B)/spc_slice/views.hash
	@echo "== spc_slice views spc_slice$*"
	@VIEW=$(patsubst _%.lib,%,$(filter-out .lef,$*)) LEVEL=spc_slice STAGE=views \
	 $(call PNR_RUN,flow/views.tcl,$(B)/spc_slice/views$*.log) \
	 || { tail -40 $(B)/spc_slice/views$*.log; exit 1; }

.PHONY: gds-slice views-slice
gds-slice: $(B)/spc_slice/final.gds
views-slice: $(ROUTED_VIEW_LEF) $(ROUTED_VIEW_LIBS)

# ================================================================
# Top layout
# ================================================================
# The routed DEF merged with the kit's cells, the SRAMs and the routed
# slice, whose GDS carries its pins on datatype 20 for the top's wires.
# The DEF reader looks for LEF files from the DEF's folder, so their
# paths are absolute.
# Prerequisites keep make's own spelling of the paths, so that the
# rules that build the slice view match them.
TOP_GDS_LEF_FILES := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                     $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                     $(SLICE_VIEW_LEF) $(SRAM_LEFS)
TOP_GDS_LEFS    := $(abspath $(TOP_GDS_LEF_FILES))
TOP_GDS_CELLS   := $(KIT_CELL_GDS) $(SRAMS:%=$(SRAM_DIR)/gds/%.gds) $(B)/spc_slice/final.gds
TOP_GDS_SOURCES := $(B)/spc_top/final.odb flow/gds.py $(TOP_GDS_LEF_FILES) $(TOP_GDS_CELLS)

$(B)/spc_top/gds.hash: $(TOP_GDS_SOURCES) FORCE
	$(call write_hash,$@,$(TOP_GDS_SOURCES) $(B)/spc_top/final.def,$(shell klayout -v 2>&1))

$(B)/spc_top/final.gds: $(B)/spc_top/gds.hash
	@echo "== spc_top gds"
	@klayout -zz -r flow/gds.py -rd def_file=$(B)/spc_top/final.def -rd top=spc_top -rd out=$@ \
	    -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt -rd lefs="$(TOP_GDS_LEFS)" \
	    -rd cells="$(TOP_GDS_CELLS)" > $(B)/spc_top/gds.log 2>&1 \
	 || { tail -20 $(B)/spc_top/gds.log; rm -f $@; exit 1; }
	@tail -2 $(B)/spc_top/gds.log

.PHONY: gds-top
gds-top: $(B)/spc_top/final.gds

# Congestion map of the top's global route, drawn by OpenROAD's GUI
.PHONY: congestion-top
congestion-top: $(B)/spc_top/congestion.png
$(B)/spc_top/congestion.png: $(B)/spc_top/global_route.odb flow/spc_top/congestion.tcl flow/spc_top/settings.tcl
	@LEVEL=spc_top STAGE=congestion QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(THREADS) flow/spc_top/congestion.tcl \
	    > $(B)/spc_top/congestion.log 2>&1 || { tail -20 $(B)/spc_top/congestion.log; exit 1; }
	@test -s $@ || { echo "FAIL no picture in $@"; exit 1; }

# The README's pictures of the top and the slice, metal 1 to 5 of
# their GDS
.PHONY: layout-picture
layout-picture: $(B)/spc_top/final.gds $(B)/spc_slice/final.gds
	@klayout -zz -r scripts/picture.py -rd gds=$(B)/spc_top/final.gds -rd lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp -rd out=runs/top-layout.png
	@klayout -zz -r scripts/picture.py -rd gds=$(B)/spc_slice/final.gds -rd lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp -rd out=runs/slice-layout.png

# Where the spare cells stand at each level, free ones green and used
# ones red, for the run records
SPARE_PICTURE = klayout -zz -r scripts/spare_picture.py
.PHONY: spare-pictures
spare-pictures: $(B)/spc_slice/final.odb $(B)/spc_top/final.odb
	@$(SPARE_PICTURE) -rd def_file=$(B)/spc_slice/final.def -rd lefs="" -rd out=runs/spares-slice.png \
	    -rd width=300 -rd height=570 -rd mark=4
	@$(SPARE_PICTURE) -rd def_file=$(B)/spc_top/final.def -rd lefs="$(SLICE_VIEW_LEF) $(SRAM_LEFS)" -rd out=runs/spares-top.png \
	    -rd mark=12

# ================================================================
# Checks
# ================================================================
# Placed database against its constraints, rows, macros and supplies
.PHONY: check-slice check-top
check-slice: $(B)/spc_slice/place.odb
	@LEVEL=spc_slice STAGE=check $(call PNR_RUN,flow/check.tcl,$(B)/spc_slice/check.log) \
	 || { tail -40 $(B)/spc_slice/check.log; exit 1; }
	@tail -3 $(B)/spc_slice/check.log

check-top: $(B)/spc_top/place.odb
	@LEVEL=spc_top STAGE=check $(call PNR_RUN,flow/check.tcl,$(B)/spc_top/check.log) \
	 || { tail -40 $(B)/spc_top/check.log; exit 1; }
	@tail -3 $(B)/spc_top/check.log

# The placed check must fail on each planted fault, with its message
CHECK_FAULTS := unmatched:matches.nothing unconstrained:timing.setup unclocked:clock.pins.without open_supply:supplies overlap:placement
.PHONY: test-check
test-check: $(B)/spc_slice/place.odb
	@for entry in $(CHECK_FAULTS); do \
	    fault=$${entry%%:*}; message=$${entry#*:}; \
	    LEVEL=spc_slice FAULT=$$fault $(PNR_SCRIPT) tests/placed_check/plant_faults.tcl \
	        > $(B)/spc_slice/faults_$$fault.log 2>&1 || { tail -20 $(B)/spc_slice/faults_$$fault.log; exit 1; }; \
	    LEVEL=spc_slice STAGE=check DATABASE=$(B)/spc_slice/faults/$$fault.odb SDC=$(B)/spc_slice/faults/$$fault.sdc \
	        $(PNR_SCRIPT) flow/check.tcl > $(B)/spc_slice/faults/$$fault.log 2>&1 \
	        && { echo "FAIL the placed check passed $$fault"; exit 1; }; \
	    grep "^FAIL.*$$message" $(B)/spc_slice/faults/$$fault.log \
	        || { echo "FAIL the placed check missed $$fault"; exit 1; }; \
	    echo "PASS the placed check failed on $$fault"; \
	 done

# Placed database against the floorplan and scan targets
.PHONY: floorplan-check-slice floorplan-check-top
floorplan-check-slice: $(B)/spc_slice/place.odb
	@LEVEL=spc_slice DATABASE=$< $(PNR_SCRIPT) scripts/check_floorplan.tcl

floorplan-check-top: $(B)/spc_top/place.odb
	@LEVEL=spc_top DATABASE=$< $(PNR_SCRIPT) scripts/check_floorplan.tcl

# The routed slice against the final utilization band, and the check
# failing on the placed slice, which lies below that band
.PHONY: floorplan-check-slice-routed test-floorplan-check-routed
floorplan-check-slice-routed: $(B)/spc_slice/final.odb
	@LEVEL=spc_slice ROUTED=1 DATABASE=$< $(PNR_SCRIPT) scripts/check_floorplan.tcl

test-floorplan-check-routed: $(B)/spc_slice/place.odb
	@mkdir -p $(B)/spc_slice/faults
	@if LEVEL=spc_slice ROUTED=1 DATABASE=$< $(PNR_SCRIPT) scripts/check_floorplan.tcl \
	    > $(B)/spc_slice/faults/routed_band.log 2>&1; then \
	    echo "FAIL the routed band passed the placed slice"; exit 1; fi
	@grep "^FAIL utilization" $(B)/spc_slice/faults/routed_band.log \
	    || { echo "FAIL the routed band check gave no utilization message"; exit 1; }
	@echo "PASS the routed band check failed on the placed slice"

# The floorplan check must fail on each planted fault, with its
# message: at the slice a pin on the wrong edge and a flop without
# scan, at the top a register with an asynchronous reset before an SRAM
FLOORPLAN_FAULTS_spc_slice := pin_moved:bottom.edge plain_flop:without.scan
FLOORPLAN_FAULTS_spc_top   := sram_reset:asynchronous.reset wide_channel:channel.u_slice0.to.u_slice1

define floorplan_test_rule
.PHONY: test-floorplan-check-$(2)
test-floorplan-check-$(2): $(B)/$(1)/place.odb
	@for entry in $$(FLOORPLAN_FAULTS_$(1)); do \
	    fault=$$$${entry%%:*}; message=$$$${entry#*:}; \
	    LEVEL=$(1) FAULT=$$$$fault $$(PNR_SCRIPT) tests/floorplan/plant_faults.tcl \
	        > $(B)/$(1)/faults_$$$$fault.log 2>&1 || { tail -20 $(B)/$(1)/faults_$$$$fault.log; exit 1; }; \
	    LEVEL=$(1) DATABASE=$(B)/$(1)/faults/$$$$fault.odb $$(PNR_SCRIPT) scripts/check_floorplan.tcl \
	        > $(B)/$(1)/faults/$$$$fault.log 2>&1 \
	        && { echo "FAIL the floorplan check passed $$$$fault"; exit 1; }; \
	    grep "^FAIL.*$$$$message" $(B)/$(1)/faults/$$$$fault.log \
	        || { echo "FAIL the floorplan check missed $$$$fault"; exit 1; }; \
	    echo "PASS the floorplan check failed on $$$$fault"; \
	 done
endef

$(eval $(call floorplan_test_rule,spc_slice,slice))
$(eval $(call floorplan_test_rule,spc_top,top))

# ================================================================
# Equivalence
# ================================================================
.PHONY: equiv-slice equiv-top
equiv-slice: $(B)/spc_slice/place.odb $(B)/spc_slice/synth.v
	@EQUIV_RTL="$(RTL_spc_slice)" EQUIV_DEFINES="$(SYNTH_DEFINES_spc_slice)" $(call EQUIV_RUN,spc_slice)

equiv-top: $(B)/spc_top/place.odb $(B)/spc_top/synth.v
	@EQUIV_RTL="$(RTL_spc_top)" EQUIV_DEFINES="$(SYNTH_DEFINES_spc_top)" EQUIV_BLACKBOXES="$(SYNTH_BOXES_spc_top)" \
	 EQUIV_MACRO_LIBS="$(SYNTH_LIBS_spc_top)" $(call EQUIV_RUN,spc_top)

# The proof must fail on a placed netlist with one gate changed
.PHONY: test-equiv
test-equiv: $(B)/spc_slice/place.odb $(B)/spc_slice/synth.v
	@mkdir -p $(B)/spc_slice/faults
	@sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(B)/spc_slice/place.v > $(B)/spc_slice/faults/gate_changed.v
	@if EQUIV_NETLIST=$(B)/spc_slice/faults/gate_changed.v EQUIV_WORK=$(abspath $(B))/spc_slice/faults/equiv EQUIV_RTL="$(RTL_spc_slice)" \
	    EQUIV_DEFINES="$(SYNTH_DEFINES_spc_slice)" $(call EQUIV_RUN,spc_slice) > $(B)/spc_slice/faults/gate_changed.log 2>&1; then \
	    echo "FAIL the proof passed a changed gate"; exit 1; \
	 fi
	@tail -2 $(B)/spc_slice/faults/gate_changed.log
	@echo "PASS the proof failed on a changed gate"

# The final netlist of the top against its RTL with test_mode free,
# since sign-off compares them with test_mode held low and so does not
# see the SRAM selects held off in test mode (R31). The same netlist
# must fail against a copy of the RTL whose offset SRAM wrapper lacks
# that gating.
FINAL_EQUIV = EQUIV_WORK=$(abspath $(B))/spc_top/$(1) EQUIV_RTL="$(2)" EQUIV_DEFINES="$(SYNTH_DEFINES_spc_top)" \
              EQUIV_BLACKBOXES="$(SYNTH_BOXES_spc_top)" EQUIV_MACRO_LIBS="$(SYNTH_LIBS_spc_top)"
R31_FAULT = $(B)/spc_top/faults/r31/spc_sram_ofs.sv

.PHONY: equiv-final-top test-equiv-final-top
equiv-final-top: $(B)/spc_top/final.odb $(B)/spc_top/synth.v
	@EQUIV_NETLIST=$(B)/spc_top/final.v $(call FINAL_EQUIV,equiv_final,$(RTL_spc_top)) $(call EQUIV_RUN,spc_top)

test-equiv-final-top: $(B)/spc_top/final.odb $(B)/spc_top/synth.v
	@mkdir -p $(dir $(R31_FAULT))
	@sed 's/(!sel1 || test_mode)/(!sel1)/' rtl/spc_sram_ofs.sv > $(R31_FAULT)
	@! cmp -s rtl/spc_sram_ofs.sv $(R31_FAULT) || { echo "FAIL the R31 fault was not planted"; exit 1; }
	@if EQUIV_NETLIST=$(B)/spc_top/final.v $(call FINAL_EQUIV,equiv_r31,$(patsubst rtl/spc_sram_ofs.sv,$(R31_FAULT),$(RTL_spc_top))) \
	    $(call EQUIV_RUN,spc_top) > $(B)/spc_top/faults/r31.log 2>&1; then \
	    echo "FAIL the proof passed the final netlist against RTL without the R31 gating"; exit 1; \
	 fi
	@grep -m 1 'differ.*csb' $(B)/spc_top/equiv_r31/run.log \
	 || { echo "FAIL the proof against RTL without the R31 gating found no select pin that differs"; exit 1; }
	@echo "PASS the proof failed against RTL without the R31 gating, at an SRAM select"

# ================================================================
# Power
# ================================================================
# Power of each level's sign-off analysis by cell group, unit, clock
# gate and clock tree (runs power-1 and power-2)
.PHONY: power-breakdown test-power-breakdown lane-stage-slack
power-breakdown:
	@mkdir -p $(B)/power
	@python3 scripts/power_breakdown.py $(B)/signoff/spc_slice --section 1 > $(B)/power/spc_slice.rst
	@python3 scripts/power_breakdown.py $(B)/signoff/spc_top --section 2 > $(B)/power/spc_top.rst
	@echo "PASS power breakdown of both levels in $(B)/power"

# Worst setup slack into each lane stage register of the slice's
# sign-off layout (review finding R45)
lane-stage-slack:
	@DEF=$(B)/signoff/spc_slice/layout/final.def SPEF=$(B)/signoff/spc_slice/parasitics/ss_100C_1v60.spef \
	 $(PNR_SCRIPT) scripts/lane_stage_slack.tcl > $(B)/lane_stage_slack.log 2>&1 \
	 || { grep -E '^(FAIL|Error)' $(B)/lane_stage_slack.log; exit 1; }
	@grep -E '^stage' $(B)/lane_stage_slack.log

# The breakdown must pass on good data and fail on damaged copies of it
test-power-breakdown:
	@sh tests/power_breakdown/run.sh $(B)/signoff/spc_slice $(B)/power-test

# ================================================================
# CI
# ================================================================
.PHONY: ci-slice
ci-slice: check-slice floorplan-check-slice equiv-slice test-check test-floorplan-check-slice test-equiv

include scripts/checks.mk
include scripts/cold.mk
include scripts/proof.mk
include scripts/lockstep.mk
include signoff/signoff.mk

# ================================================================
# IR feed points of the top, rewritten into its sign-off configuration
.PHONY: power-sources
power-sources: $(B)/spc_top/final.odb
	python3 scripts/power_sources.py $(B)/spc_top/final.def signoff/spc_top.toml

# ================================================================
# Hand-off views
# ================================================================
# Every view of both levels for chip integration, gathered with a
# manifest into one folder
HANDOFF_DIR    := $(B)/handoff
LEVELS         := spc_slice spc_top
MODES          := func shift
FINAL_CORNERS  := ss_n40C_1v60 ss_100C_1v60 ff_n40C_1v95
OTHER_CORNERS  := $(filter-out $(FINAL_CORNERS),$(CORNERS))

mode_sdc     = constraints/$(1)$(if $(filter shift,$(2)),.shift).sdc
final_files  = $(B)/$(1)/final.v $(FINAL_CORNERS:%=$(B)/$(1)/final_%.spef)
handoff_spef = $(CORNERS:%=$(B)/$(1)/final_%.spef)
handoff_sdc  = $(MODES:%=$(B)/$(1)/handoff_%.sdc)

# The final stage writes its netlist and the parasitics of the repair
# corners beside its database, and reruns only when its inputs change.
# A lost file therefore stops the hand-off here.
define final_files_rule
$(call final_files,$(1)): $(B)/$(1)/final.odb
	@test -s $$@ || { echo "FAIL hand-off: no $$@, which the final stage writes with $$<; remove $(B)/$(1)/final.hash to run it again"; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call final_files_rule,$(level))))

# Parasitics of the corners that the final stage does not extract.
# The sessions take the final stage's name, so that the top reads the
# routed slice views as that stage did.
define other_spef_rule
$(B)/%/final_$(1).spef: $(B)/%/final.odb flow/spef.tcl flow/setup.tcl $(ROUTED_VIEW_LIBS)
	@echo "== $$* spef $(1)"
	@LEVEL=$$* STAGE=final CORNER=$(1) $$(call PNR_RUN,flow/spef.tcl,$(B)/$$*/spef_$(1).log) \
	 || { tail -40 $(B)/$$*/spef_$(1).log; exit 1; }
	@test -s $$@ || { echo "FAIL hand-off: the extraction wrote no $$@"; exit 1; }
endef

$(foreach corner,$(OTHER_CORNERS),$(eval $(call other_spef_rule,$(corner))))

# Constraints of each mode, resolved on the final netlist with its
# parasitics, so that they no longer source the sign-off helper
# $(1) level, $(2) mode
define handoff_sdc_rule
$(B)/$(1)/handoff_$(2).sdc: $(call final_files,$(1)) $(call mode_sdc,$(1),$(2)) flow/sdc.tcl flow/setup.tcl \
                            flow/repair.tcl $(if $(filter spc_top,$(1)),$(ROUTED_VIEW_LIBS) $(VIEWS_spc_top))
	@echo "== $(1) sdc $(2)"
	@LEVEL=$(1) STAGE=final MODE=$(2) SDC=$(call mode_sdc,$(1),$(2)) SDC_OUT=$$@ \
	 $$(call PNR_RUN,flow/sdc.tcl,$(B)/$(1)/handoff_$(2).log) \
	 || { tail -40 $(B)/$(1)/handoff_$(2).log; rm -f $$@; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

.PHONY: spef-slice spef-top sdc-slice sdc-top
spef-slice: $(call handoff_spef,spc_slice)
spef-top: $(call handoff_spef,spc_top)
sdc-slice: $(call handoff_sdc,spc_slice)
sdc-top: $(call handoff_sdc,spc_top)

# ================================================================
# Hand-off folder
# ================================================================
# $(1) file in the folder, $(2) source, $(3) make target of the source
define handoff_file
HANDOFF_FILES   += $(HANDOFF_DIR)/$(1)
HANDOFF_ENTRIES += $(1)=$(3)
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

$(eval $(call handoff_file,spc_slice/spc_slice.gds,$(B)/spc_slice/final.gds,gds-slice))
$(eval $(call handoff_file,spc_slice/spc_slice.lef,$(ROUTED_VIEW_LEF),views-slice))
$(foreach corner,$(CORNERS),$(eval $(call handoff_file,spc_slice/spc_slice_$(corner).lib,$(B)/spc_slice/spc_slice_$(corner).lib,views-slice)))
$(eval $(call handoff_file,spc_top/spc_top.gds,$(B)/spc_top/final.gds,gds-top))
$(foreach level,$(LEVELS),\
    $(eval $(call handoff_file,$(level)/$(level).v,$(B)/$(level)/final.v,final-$(level:spc_%=%))) \
    $(foreach corner,$(CORNERS),$(eval $(call handoff_file,$(level)/$(level)_$(corner).spef,$(B)/$(level)/final_$(corner).spef,spef-$(level:spc_%=%)))) \
    $(foreach mode,$(MODES),$(eval $(call handoff_file,$(level)/$(level).$(mode).sdc,$(B)/$(level)/handoff_$(mode).sdc,sdc-$(level:spc_%=%)))))

HANDOFF_ENTRIES += $(patsubst $(HANDOFF_DIR)/%,%=flat-timing-handoff,$(HANDOFF_FLAT_REPORTS) $(HANDOFF_FLAT_DIR)/summary.txt) \
                   $(patsubst $(HANDOFF_DIR)/%,%=clock-report-handoff,$(HANDOFF_CLOCK_REPORTS))

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_FLAT_DIR)/summary.txt $(HANDOFF_CLOCK_REPORTS) scripts/handoff.py
	@python3 scripts/handoff.py $(HANDOFF_DIR) $(HANDOFF_ENTRIES)

# Excerpts of the hand-off reports, committed under runs/reports/
.PHONY: handoff-excerpts
handoff-excerpts: $(HANDOFF_DIR)/manifest.txt
	@commit=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
	 { echo "# Generated by make handoff-excerpts from build/handoff/flat_timing/summary.txt and"; \
	   echo "# build/handoff/flat_paths.txt (make handoff, flow's final netlists and parasitics, commit $$commit)."; \
	   cat $(HANDOFF_FLAT_DIR)/summary.txt $(HANDOFF_DIR)/flat_paths.txt; } > runs/reports/handoff-flat-timing.txt; \
	 { echo "# Generated by make handoff-excerpts from build/handoff/clock_report (make handoff, commit $$commit),"; \
	   echo "# timed flat with the hand-off parasitics, in ns from the clk pin."; \
	   for report in $(HANDOFF_CLOCK_REPORTS); do cat $$report; echo; done; } > runs/reports/handoff-clock.txt; \
	 { echo "# Generated by make handoff-excerpts from build/handoff/liberty.txt (make handoff, commit $$commit):"; \
	   echo "# the opening lines of each slice Liberty view, comment lines left out."; \
	   cat $(HANDOFF_DIR)/liberty.txt; } > runs/reports/handoff-liberty.txt
	@ls -l runs/reports/handoff-*.txt

# The three worst setup paths at each slow corner and hold paths at
# ff_n40C_1v95 in func of each level and of the flat check, from the
# last sign-off runs and own checks, for the release record
SLOW_CORNERS := ss_100C_1v60 ss_n40C_1v60 ss_n40C_1v76
PATH_REPORTS = $(foreach level,spc_slice spc_top,\
                   $(SLOW_CORNERS:%=$(B)/signoff/$(level)/timing/func/%/setup.rpt) $(B)/signoff/$(level)/timing/func/ff_n40C_1v95/hold.rpt) \
               $(SLOW_CORNERS:%=$(B)/checks/flat_timing/%_func.setup.txt) $(B)/checks/flat_timing/ff_n40C_1v95_func.hold.txt
.PHONY: path-excerpts
path-excerpts:
	@commit=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
	 python3 scripts/worst_paths.py 3 $(PATH_REPORTS) > $(B)/worst_paths.txt || exit 1; \
	 { echo "# Generated by make path-excerpts with scripts/worst_paths.py from the sign-off runs' timing"; \
	   echo "# reports and the flat check of make own-checks (commit $$commit), $(B) shown as build."; \
	   sed 's|$(B)/|build/|' $(B)/worst_paths.txt; } > runs/reports/worst-paths.txt \
	 && echo "wrote runs/reports/worst-paths.txt"

.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.txt
	@cat $(HANDOFF_FLAT_DIR)/summary.txt
	@cat $<
