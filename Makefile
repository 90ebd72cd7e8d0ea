# ============================================================================
# Makefile : implementation flow of every level
# ============================================================================

SHELL   := /bin/bash

# Every stage runs at six threads, the count in its hash, so that a stage
# writes the same database in every build. Another count given to make is
# set aside.
ifneq ($(filter-out undefined default,$(origin THREADS)),)
ifneq ($(strip $(THREADS)),6)
$(warning THREADS=$(THREADS) is set aside: every stage runs at 6 threads)
endif
endif
override THREADS := 6

# STAGE names the stage of make repeat-check. It is taken here, since the
# stage rules below hold their own STAGE.
REPEAT_STAGE := $(if $(filter command line environment,$(origin STAGE)),$(STAGE))
BUILD   := build
LEVELS  := vcp_lane vcp_packetizer vcp_top

.DELETE_ON_ERROR:
.PHONY: all ci ci-flow flow-tests FORCE $(LEVELS)

all: $(LEVELS)

# ============================================================================
# Sources of each level
# ============================================================================

vcp_lane_RTL       := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))
vcp_packetizer_RTL := $(sort $(wildcard rtl/common/*.sv rtl/packetizer/*.sv))
vcp_top_RTL        := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
ALL_RTL            := $(sort $(wildcard rtl/*/*.sv))

# ============================================================================
# RTL ECO
# ============================================================================

# rtl/ stays as frozen. Every level is built from a copy of it with the
# patches under eco/ applied in name order; ECO_PATCHES= builds the frozen
# RTL instead, which the configurations signoff/NAME.toml judge. The
# frozen RTL's netlists are the start of the ECO configurations' [frozen]
# check (signoff/NAME_eco.toml).
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_RTL     := $(BUILD)/eco/rtl

.PHONY: eco-rtl frozen-synth

eco-rtl: $(ECO_RTL)/patched

$(ECO_RTL)/patched: $(ALL_RTL) $(ECO_PATCHES)
	@rm -rf $(ECO_RTL) && mkdir -p $(BUILD)/eco && cp -r rtl $(ECO_RTL)
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(BUILD)/eco < $$patch || { echo "eco-rtl: $$patch does not apply"; rm -rf $(ECO_RTL); exit 1; }; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

# A level's sources in the patched copy
ECO_FILES = $(patsubst rtl/%,$(ECO_RTL)/%,$(1))

frozen-synth: $(foreach level,$(LEVELS),$(BUILD)/frozen/$(level)/1_synth.v)

$(foreach level,$(LEVELS),$(eval \
$(BUILD)/frozen/$(level)/1_synth.v: flow/settings.tcl flow/$(level).tcl flow/scripts/synth.tcl $($(level)_RTL) ; \
	@mkdir -p $(BUILD)/frozen/$(level) && LEVEL=$(level) BUILD_DIR=$(BUILD)/frozen/$(level) RTL_FILES="$($(level)_RTL)" \
	    yosys -c flow/scripts/synth.tcl > $(BUILD)/frozen/$(level)/synth.log 2>&1 || \
	    { tail -n 20 $(BUILD)/frozen/$(level)/synth.log; echo "$(level) frozen synth: failed"; exit 1; }))

vcp_lane_PARTITIONS       :=
vcp_packetizer_PARTITIONS :=
vcp_top_PARTITIONS        := vcp_lane vcp_packetizer

vcp_lane_KIND       := partition
vcp_packetizer_KIND := partition
vcp_top_KIND        := top

# ============================================================================
# Stage inputs, beyond the stage before
# ============================================================================

SESSION = flow/settings.tcl flow/scripts/open.tcl flow/$(1).tcl =threads:$(THREADS)

# The top's netlist holds the partitions as black boxes, read from their
# RTL, so only its floorplan, which reads their abstracts and timing
# models, waits for them, and its final stage, which merges their GDS. The
# top takes the content of those views and of the partitions' settings
# (their outlines), not the partitions' stage hashes: a partition stage
# that runs again and writes the same views leaves the top as it is.
PARTITION_VIEWS     = $(foreach p,$($(1)_PARTITIONS),flow/$(p).tcl $(BUILD)/$(p)/views/$(p).lef \
                          $(foreach c,slow fast typical,$(BUILD)/$(p)/views/$(p)_$(c).lib))
synth_INPUTS        = flow/settings.tcl flow/$(1).tcl flow/scripts/synth.tcl $($(1)_RTL) \
                      $(foreach p,$($(1)_PARTITIONS),$($(p)_RTL)) $(ECO_PATCHES) =eco:$(ECO_PATCHES)
floorplan_INPUTS    = $(SESSION) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl \
                      flow/floorplan/pins.tcl flow/floorplan/$(1).tcl constraints/$(1).func.sdc \
                      $(call PARTITION_VIEWS,$(1))
pdn_INPUTS          = $(SESSION) flow/scripts/pdn.tcl flow/pdn/$($(1)_KIND).tcl
global_place_INPUTS = $(SESSION) flow/scripts/global_place.tcl
# The top's place, scan, clock tree and route stages keep its nets off the
# partitions below the corridor (flow/scripts/corridor.tcl)
CORRIDOR            = $(if $($(1)_PARTITIONS),flow/scripts/corridor.tcl)
place_INPUTS        = $(SESSION) flow/scripts/place.tcl $(CORRIDOR)
scan_INPUTS         = $(SESSION) flow/scripts/scan_stitch.tcl flow/scripts/scan_check.tcl $(CORRIDOR)
cts_INPUTS          = $(SESSION) flow/scripts/cts.tcl flow/scripts/reports.tcl \
                      flow/scripts/clock_tree.tcl flow/scripts/clock_gates.tcl \
                      $(if $($(1)_PARTITIONS),flow/scripts/cts_balance.tcl,flow/scripts/cts_trim.tcl) $(CORRIDOR)
route_INPUTS        = $(SESSION) flow/scripts/route.tcl flow/scripts/reports.tcl $(CORRIDOR)
eco_INPUTS          = $(SESSION) flow/scripts/eco.tcl flow/scripts/reports.tcl \
                      flow/scripts/eco_buffer.tcl
final_INPUTS        = $(SESSION) flow/scripts/final.tcl flow/scripts/reports.tcl \
                      $(foreach p,$($(1)_PARTITIONS),$(BUILD)/$(p)/9_final.gds)
abstract_INPUTS     = $(SESSION) flow/scripts/abstract.tcl

# ============================================================================
# Stage rules
# ============================================================================

# A stage runs when the hash of its inputs, which takes in the hash of the
# stage before, differs from the one stored beside its output.
RUN = mkdir -p $(BUILD)/$(1)/logs && start=$$SECONDS && export LEVEL=$(1) THREADS=$(THREADS) && \
      if { $(3); } > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
          echo "$(1) $(2): $$((SECONDS - start)) s" | tee $(BUILD)/$(1)/logs/$(2).time; \
      else \
          tail -n 20 $(BUILD)/$(1)/logs/$(2).log; echo "$(1) $(2): failed"; exit 1; \
      fi

OPENROAD = openroad -no_init -no_splash -exit

# level, stage, stage before, output, command
override define STAGE
$(BUILD)/$(1)/stamps/$(2).hash: FORCE $(if $(3),$(BUILD)/$(1)/$($(3)_OUTPUT)) \
        $(if $(filter floorplan,$(2)),$(foreach p,$($(1)_PARTITIONS),$(p)-abstract))
	@flow/stamp.sh $$@ $(if $(3),$(BUILD)/$(1)/stamps/$(3).hash) $$(call $(2)_INPUTS,$(1))

$(BUILD)/$(1)/$(4): $(BUILD)/$(1)/stamps/$(2).hash
	@$$(call RUN,$(1),$(2),$(5))

$(1)-$(2): $(BUILD)/$(1)/$(4)
.PHONY: $(1)-$(2)
endef

synth_OUTPUT        := 1_synth.v
floorplan_OUTPUT    := 2_floorplan.odb
pdn_OUTPUT          := 3_pdn.odb
global_place_OUTPUT := 4_global_place.odb
place_OUTPUT        := 5_place.odb
scan_OUTPUT         := 6_scan.odb
cts_OUTPUT          := 7_cts.odb
route_OUTPUT        := 8_route.odb
eco_OUTPUT          := 8_eco.odb
final_OUTPUT        := 9_final.odb
abstract_OUTPUT     := views/done

# Extraction, repair, extraction of the repaired database and the touch's
# swaps are sessions of their own (flow/scripts/eco.tcl); at a level with
# partitions the repair, extraction and touch run a second time on the
# first pass's result (the pass-2 steps exit at once at a partition). A
# repair whose detailed route was restarted after DRT-1231 and still
# counts violations has its route finished in a fresh session (reroute,
# reroute2), which exits at once otherwise
ECO = ECO_STEP=extract $(OPENROAD) flow/scripts/eco.tcl && ECO_STEP=repair $(OPENROAD) flow/scripts/eco.tcl && \
      ECO_STEP=reroute $(OPENROAD) flow/scripts/eco.tcl && \
      ECO_STEP=touch_extract $(OPENROAD) flow/scripts/eco.tcl && ECO_STEP=touch $(OPENROAD) flow/scripts/eco.tcl && \
      ECO_STEP=repair2 $(OPENROAD) flow/scripts/eco.tcl && ECO_STEP=reroute2 $(OPENROAD) flow/scripts/eco.tcl && \
      ECO_STEP=touch_extract2 $(OPENROAD) flow/scripts/eco.tcl && \
      ECO_STEP=touch2 $(OPENROAD) flow/scripts/eco.tcl

# One session a corner, so that each view has its own clock-to-output
ABSTRACT = (for corner in slow fast typical; do \
               CORNER=$$$$corner $(OPENROAD) flow/scripts/abstract.tcl || exit 1; \
           done) && touch $(BUILD)/$(1)/views/done

$(foreach level,$(LEVELS),$(eval \
    $(call STAGE,$(level),synth,,1_synth.v,RTL_FILES="$(call ECO_FILES,$($(level)_RTL))" yosys -c flow/scripts/synth.tcl)))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/stamps/synth.hash: $(ECO_RTL)/patched))
$(foreach level,$(LEVELS),$(eval \
    $(call STAGE,$(level),floorplan,synth,2_floorplan.odb,$(OPENROAD) flow/scripts/floorplan.tcl)))
$(foreach level,$(LEVELS),$(eval \
    $(call STAGE,$(level),pdn,floorplan,3_pdn.odb,$(OPENROAD) flow/scripts/pdn.tcl)))
$(foreach level,$(LEVELS),$(eval \
    $(call STAGE,$(level),global_place,pdn,4_global_place.odb,$(OPENROAD) flow/scripts/global_place.tcl)))
$(foreach level,$(LEVELS),$(eval \
    $(call STAGE,$(level),place,global_place,5_place.odb,$(OPENROAD) flow/scripts/place.tcl)))
$(foreach level,$(LEVELS),$(eval \
    $(call STAGE,$(level),scan,place,6_scan.odb,$(OPENROAD) flow/scripts/scan_stitch.tcl)))
$(foreach level,$(LEVELS),$(eval \
    $(call STAGE,$(level),cts,scan,7_cts.odb,$(OPENROAD) flow/scripts/cts.tcl)))
$(foreach level,$(LEVELS),$(eval \
    $(call STAGE,$(level),route,cts,8_route.odb,$(OPENROAD) flow/scripts/route.tcl)))
$(foreach level,$(LEVELS),$(eval \
    $(call STAGE,$(level),eco,route,8_eco.odb,$(ECO))))
$(foreach level,$(LEVELS),$(eval \
    $(call STAGE,$(level),final,eco,9_final.odb,$(OPENROAD) flow/scripts/final.tcl)))
$(foreach level,$(LEVELS),$(eval \
    $(call STAGE,$(level),abstract,final,views/done,$(call ABSTRACT,$(level)))))

# ============================================================================
# Floorplan and scan targets
# ============================================================================

$(foreach level,$(LEVELS),$(eval \
$(level)-check: $(level)-place ; \
	@$$(call RUN,$(level),check,$(OPENROAD) scripts/check_floorplan.tcl)))

$(LEVELS): %: %-final %-check

# Top nets with pins on both sides of a partition below the corridor, on
# the placed, stitched and clock-tree databases
.PHONY: vcp_top-crossing crossing-tests
CROSSING_STAGES := place:5_place scan:6_scan cts:7_cts
$(foreach entry,$(CROSSING_STAGES),$(eval \
vcp_top-crossing-$(word 2,$(subst :, ,$(entry))): vcp_top-$(word 1,$(subst :, ,$(entry))) ; \
	@$$(call RUN,vcp_top,crossing_$(word 2,$(subst :, ,$(entry))),CHECK_STAGE=$(word 2,$(subst :, ,$(entry))) $(OPENROAD) scripts/check_crossing.tcl)))
vcp_top-crossing: $(foreach entry,$(CROSSING_STAGES),vcp_top-crossing-$(word 2,$(subst :, ,$(entry))))

crossing-tests: vcp_top-place
	@mkdir -p $(BUILD)/tests && LEVEL=vcp_top $(OPENROAD) tests/cases/crossing_moved_cell.tcl > $(BUILD)/tests/crossing_input.log 2>&1 && \
	! CHECK_DB=build/tests/crossing_moved_cell.odb LEVEL=vcp_top $(OPENROAD) scripts/check_crossing.tcl

# Every clock pin of a level keeps its gate from the scan stage to the
# final database; the bad input is the top's clock tree database with one
# gated register moved onto the clock port's net
.PHONY: clock-gates clock-gates-tests $(addsuffix -clock-gates,$(LEVELS))
$(foreach level,$(LEVELS),$(eval \
$(level)-clock-gates: $(level)-final ; \
	@$$(call RUN,$(level),clock_gates,$(OPENROAD) scripts/check_clock_gates.tcl)))
clock-gates: $(addsuffix -clock-gates,$(LEVELS))

clock-gates-tests: vcp_top-cts
	@mkdir -p $(BUILD)/tests && LEVEL=vcp_top $(OPENROAD) tests/cases/clock_gate_moved_pin.tcl > $(BUILD)/tests/clock_gate_input.log 2>&1; \
	LEVEL=vcp_top CHECK_DB=build/tests/clock_gate_moved_pin.odb $(OPENROAD) scripts/check_clock_gates.tcl > $(BUILD)/tests/clock_gate_check.log 2>&1; \
	status=$$?; grep -m1 "^FAIL .*now port:" $(BUILD)/tests/clock_gate_check.log && test $$status -eq 1 || \
	{ tail -n 5 $(BUILD)/tests/clock_gate_input.log $(BUILD)/tests/clock_gate_check.log; echo "clock-gates-tests: the check did not fail on its bad input"; exit 1; }

# ============================================================================
# Hand-off views
# ============================================================================

.PHONY: views views-check $(addsuffix -views,$(LEVELS))

views: $(addsuffix -views,$(LEVELS))

# GDS, abstract LEF, timing models, netlist, parasitics and constraints of a
# level, gathered under handoff/ for chip integration. The kit has one set
# of extraction rules, so one SPEF serves both corners.
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow fast

# The partitions' models come from their databases, the top's from the flat
# assembly of every level's netlist and parasitics
vcp_lane_MODEL       := $(OPENROAD) flow/scripts/handoff_model.tcl
vcp_packetizer_MODEL := $(OPENROAD) flow/scripts/handoff_model.tcl
vcp_top_MODEL        := sta -no_init -no_splash -exit flow/scripts/handoff_top_model.tcl

# One session a mode and corner, so that each model has its own
# clock-to-output
HANDOFF = handoff=$(BUILD)/$(1)/handoff && rm -rf $$handoff && mkdir -p $$handoff && \
          cp $(BUILD)/$(1)/9_final.gds    $$handoff/$(1).gds && \
          cp $(BUILD)/$(1)/views/$(1).lef $$handoff/$(1).lef && \
          cp $(BUILD)/$(1)/9_final.v      $$handoff/$(1).v && \
          cp $(BUILD)/$(1)/9_final.spef   $$handoff/$(1).spef && \
          cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $$handoff/ && \
          (for mode in $(HANDOFF_MODES); do \
               for corner in $(HANDOFF_CORNERS); do \
                   MODE=$$mode CORNER=$$corner $($(1)_MODEL) || exit 1; \
               done; \
           done)

# The views need no passing floorplan check: a level whose check misses
# a listed target still hands off its views, and the check's own verdict
# counts in make signoff.
$(addsuffix -views,$(LEVELS)): %-views: %-abstract
	@$(call RUN,$*,views,$(call HANDOFF,$*))

# Every view read back: LEFs and models in OpenROAD and OpenSTA, and the top
# timed on the partitions' models against the flat assembly. It reads the
# views as make views left them and builds nothing.
views-check:
	@THREADS=$(THREADS) bash scripts/views_check.sh

# ============================================================================
# Repeatability
# ============================================================================

.PHONY: repeat-check

# One stage run twice from its saved input in build/, each run in a folder
# of its own under build/repeat, never in the level's own folder. Fails
# when the two databases differ, and names the first difference.
repeat-check:
	@THREADS=$(THREADS) bash scripts/repeat_check.sh $(LEVEL) $(REPEAT_STAGE)

# Two build folders compared stage by stage (scripts/compare_builds.sh):
# make compare-builds FIRST=<build> SECOND=<build> [COMPARE_LEVELS=...]
.PHONY: compare-builds
compare-builds:
	@bash scripts/compare_builds.sh $(FIRST) $(SECOND) $(COMPARE_LEVELS)

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	@bash scripts/ci.sh

# The lane through global placement, then the floorplan and scan check on
# that database; each stage stops on its own checks.
ci-flow: vcp_lane-global_place
	@$(call RUN,vcp_lane,check,CHECK_STAGE=4_global_place $(OPENROAD) scripts/check_floorplan.tcl)

# Each flow check is seen to fail on a bad input. The cases read the lane's
# databases as ci-flow left them, so they never rebuild what a parallel
# check may be reading.
flow-tests:
	@bash tests/run_flow_tests.sh

# ============================================================================
# Four-state reset test
# ============================================================================

.PHONY: four-state four-state-routed

four-state: eco-rtl
	@bash tests/four_state/run.sh

# The same test on the routed netlists of the top and both partitions
four-state-routed: eco-rtl $(foreach level,$(LEVELS),$(level)-final)
	@bash tests/four_state/run.sh routed

# ============================================================================
# Layout pictures
# ============================================================================

.PHONY: images

images: $(foreach level,$(LEVELS),doc/images/$(level).png) doc/images/vcp_top_labelled.png

doc/images/%.png: %-final
	@mkdir -p doc/images
	@klayout -zz -rd gds=$(BUILD)/$*/9_final.gds -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	    -rd png=$@ -rd width=800 -r flow/scripts/layout_image.py

# The labelled top reads the routed DEF of the top and of each partition.
# Its text needs the GUI font database, which klayout -zz lacks (drawText
# crashes there), so it runs under -z on Qt's offscreen platform.
LABELLED_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef) \
                 $(foreach p,$(vcp_top_PARTITIONS),$(BUILD)/$(p)/views/$(p).lef)
LABELLED_DEFS := $(foreach p,$(vcp_top_PARTITIONS),$(BUILD)/$(p)/9_final.def)

doc/images/vcp_top_labelled.png: vcp_top-final flow/scripts/layout_labels.py
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd design=$(BUILD)/vcp_top/9_final.def \
	    -rd lefs="$(LABELLED_LEFS)" -rd partitions="$(LABELLED_DEFS)" \
	    -rd png=$@ -rd width=900 -r flow/scripts/layout_labels.py

# ============================================================================
# Target checks
# ============================================================================

.PHONY: targets targets-tests clock-report hold-buffers slvt-share flat-timing

TARGET_CHECKS := clock-report hold-buffers slvt-share flat-timing

# Each check reads the final stage of every level, prints one verdict line
# and keeps its reports in build/targets.
$(TARGET_CHECKS):
	@THREADS=$(THREADS) bash scripts/run_target.sh $@

# Every check runs even when an earlier one fails
targets:
	@failed=0; \
	for check in $(TARGET_CHECKS); do \
	    THREADS=$(THREADS) bash scripts/run_target.sh $$check || failed=1; \
	done; \
	exit $$failed

targets-tests:
	@THREADS=$(THREADS) bash tests/targets/run.sh

# Each partition's own clock insertion on its routed database, in both modes
# and at SS and FF, against its clock budget
.PHONY: partition-clock

partition-clock:
	@mkdir -p $(BUILD)/targets/logs; \
	for level in vcp_lane vcp_packetizer; do \
	    for mode in func shift; do \
	        for corner in slow fast; do \
	            log=$(BUILD)/targets/logs/partition-clock-$$level-$$mode-$$corner.log; \
	            LEVEL=$$level CLOCK_MODE=$$mode CLOCK_CORNER=$$corner THREADS=$(THREADS) TARGET_REPORTS=$(BUILD)/targets \
	                $(OPENROAD) scripts/partition_clock.tcl > $$log 2>&1 || { tail -n 3 $$log; exit 1; }; \
	            grep '^partition-clock' $$log; \
	        done; \
	    done; \
	done

# The top's IR feed points under the supply bumps, rewritten from the die
# and the top grid; fails when signoff/vcp_top.common.toml held stale ones
.PHONY: ir-sources

ir-sources:
	@tclsh scripts/ir_sources.tcl

# ============================================================================
# Early partition views
# ============================================================================

# Views of the stitched placement for CI's early run of the top, which
# then needs neither a clock tree nor routing of the partitions
early_views_INPUTS = $(SESSION) flow/scripts/abstract.tcl
early_views_OUTPUT := views_early/done

EARLY_VIEWS = (for corner in slow fast typical; do \
                   VIEW_STAGE=6_scan CORNER=$$$$corner $(OPENROAD) flow/scripts/abstract.tcl || exit 1; \
               done) && touch $(BUILD)/$(1)/views_early/done

$(foreach level,vcp_lane vcp_packetizer,$(eval \
    $(call STAGE,$(level),early_views,scan,views_early/done,$(call EARLY_VIEWS,$(level)))))

# ============================================================================
# RTL freeze
# ============================================================================

.PHONY: north-pin-order freeze-check freeze-tests

# Rewrites the frozen order file; run only when RTL freeze is declared
north-pin-order: vcp_top-floorplan
	@PIN_ORDER_OUT=signoff/north_pin_order.txt $(OPENROAD) scripts/north_pin_order.tcl

# RTL, partition budgets and north pin order against the freeze commit
freeze-check: vcp_top-floorplan
	@bash scripts/check_freeze.sh

freeze-tests:
	@bash tests/freeze/run.sh

# ============================================================================
# Scan, 16-baseline workload and sign-off
# ============================================================================

.PHONY: scan-flush scan-tests lane16 signoff

# Every chain of every level flushed on its routed netlist
scan-flush: $(foreach level,$(LEVELS),$(level)-final)
	@status=0; \
	for level in $(LEVELS); do bash tests/scan_flush/run.sh $$level || status=1; done; \
	exit $$status

# The scan stage stops on each bad chain, the lane's own and the top's
# through partitions
scan-tests: vcp_lane-scan vcp_top-scan
	@bash tests/scan/run.sh

# Latency at 16 baselines per lane, a known miss
lane16: eco-rtl
	@bash tests/lane16/run.sh

# Every level rebuilt to GDS, then the whole sign-off of the partitions and
# the top, and the project's own checks; each writes its report, and the
# target fails if any does
SIGNOFF_CHECKS := $(addsuffix -check,$(LEVELS)) vcp_top-crossing clock-gates clock-gates-tests targets scan-flush \
                  four-state four-state-routed \
                  lane16 freeze-check views-check

# A partition's run starts as soon as its own views are built, beside the
# builds still going (scripts/signoff_level.sh); the packetizer's waits for
# the lane's, since one run at a time writes runs/signoff.csv. Then the
# top's run beside the own checks (scripts/signoff_all.sh), which fails if
# any run or check failed. Each run is recorded in runs/signoff.csv, and
# every run and check goes to its end. SIGNOFF_LEVELS limits the runs to
# the levels named.
SIGNOFF_LEVELS     ?= vcp_lane vcp_packetizer vcp_top
SIGNOFF_PARTITIONS := $(filter vcp_lane vcp_packetizer,$(SIGNOFF_LEVELS))

.PHONY: signoff $(addprefix signoff-,$(LEVELS))

signoff-vcp_lane: vcp_lane-views $(BUILD)/frozen/vcp_lane/1_synth.v
	@THREADS=$(THREADS) bash scripts/signoff_level.sh vcp_lane

signoff-vcp_packetizer: vcp_packetizer-views $(BUILD)/frozen/vcp_packetizer/1_synth.v | $(filter signoff-vcp_lane,$(addprefix signoff-,$(SIGNOFF_PARTITIONS)))
	@THREADS=$(THREADS) bash scripts/signoff_level.sh vcp_packetizer

signoff: views $(BUILD)/frozen/vcp_top/1_synth.v $(addprefix signoff-,$(SIGNOFF_PARTITIONS))
	@THREADS=$(THREADS) SIGNOFF_LEVELS="$(SIGNOFF_LEVELS)" bash scripts/signoff_all.sh $(SIGNOFF_CHECKS)
