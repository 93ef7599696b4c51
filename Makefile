THREADS ?= 6
LEVELS := agu_lane agu_merge
LEVEL ?= agu_lane
DB ?= 3_place

YOSYS := yosys
OPENROAD := openroad -no_init -exit
export QT_QPA_PLATFORM := offscreen

# SOURCES
RTL_COMMON := rtl/agu_sram_64x256.v rtl/agu_regfile_64x64.v rtl/agu_clock_gate.v rtl/agu_sync.v
RTL_agu_lane := rtl/agu_lane.v $(sort $(wildcard rtl/lane_*.v)) $(RTL_COMMON)
RTL_agu_merge := rtl/agu_merge.v $(sort $(wildcard rtl/merge_*.v)) $(RTL_COMMON)
SDC_SUPPORT := $(wildcard constraints/agu_*.tcl)

FLOW_COMMON := flow/lib/kit.tcl flow/lib/common.tcl
level_files = flow/$(1)/setup.tcl constraints/$(1).sdc $(SDC_SUPPORT) $(FLOW_COMMON)
synth_inputs = $(RTL_$(1)) flow/synth/synth.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl
floorplan_inputs = flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/$(1)/floorplan.tcl \
  flow/scan/swap.tcl $(call level_files,$(1))
global_inputs = flow/lib/global_place.tcl flow/scan/stitch.tcl $(call level_files,$(1))
repair_inputs = flow/lib/repair_design.tcl $(call level_files,$(1))
detail_inputs = flow/lib/detail_place.tcl $(call level_files,$(1))
clock_inputs = flow/lib/clock_tree.tcl flow/$(1)/clock.tcl $(call level_files,$(1))
route_global_inputs = flow/lib/global_route.tcl flow/$(1)/clock.tcl $(call level_files,$(1))
route_inputs = flow/lib/detail_route.tcl $(call level_files,$(1))
final_inputs = flow/lib/final.tcl $(call level_files,$(1))
gds_inputs = flow/lib/gds.sh

.PHONY: all place final synth ci-flow check-floorplan check-floorplan-bad
.SECONDARY:

all: place

place: $(addprefix place-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))

synth-%: build/%/1_synth.v ;
floorplan-%: build/%/2_floorplan.odb ;
global-%: build/%/3_1_global.odb ;
place-%: build/%/3_place.odb ;
cts-%: build/%/4_cts.odb ;
route-global-%: build/%/5_1_route_global.odb ;
route-%: build/%/5_2_route.odb ;
final-%: build/%/6_final.gds ;

# CHECKSUMS
# A stage reruns when the content of a source changes, never for a date. Each
# stamp holds the checksums of a stage's sources and is rewritten, while make
# reads this file, only when they differ. Stages also follow the database of
# the stage before. Placement repeats exactly only at one thread count, so
# the count is part of each layout stamp.
update_stamp = $(shell mkdir -p build/$(1) && \
  { md5sum $(3) 2>&1; echo "$(4)"; } > build/$(1)/$(2).md5.new && \
  if cmp -s build/$(1)/$(2).md5.new build/$(1)/$(2).md5; then rm build/$(1)/$(2).md5.new; \
  else mv build/$(1)/$(2).md5.new build/$(1)/$(2).md5; fi)

ifeq ($(filter clean-%,$(MAKECMDGOALS)),)
$(foreach level,$(LEVELS), \
  $(call update_stamp,$(level),synth,$(call synth_inputs,$(level))) \
  $(call update_stamp,$(level),floorplan,$(call floorplan_inputs,$(level)),threads $(THREADS)) \
  $(call update_stamp,$(level),global,$(call global_inputs,$(level)),threads $(THREADS)) \
  $(call update_stamp,$(level),repair,$(call repair_inputs,$(level)),threads $(THREADS)) \
  $(call update_stamp,$(level),detail,$(call detail_inputs,$(level)),threads $(THREADS)) \
  $(call update_stamp,$(level),clock,$(call clock_inputs,$(level)),threads $(THREADS)) \
  $(call update_stamp,$(level),route_global,$(call route_global_inputs,$(level)),threads $(THREADS)) \
  $(call update_stamp,$(level),route,$(call route_inputs,$(level)),threads $(THREADS)) \
  $(call update_stamp,$(level),final,$(call final_inputs,$(level)),threads $(THREADS)) \
  $(call update_stamp,$(level),gds,$(call gds_inputs,$(level))))
endif

# STAGES
run_openroad = start=$$(date +%s); LEVEL=$(2) OUT_DIR=build/$(2) SDC_FILE=constraints/$(2).sdc THREADS=$(THREADS) \
  $(OPENROAD) flow/lib/$(1).tcl > build/$(2)/$(1).log 2>&1 || { tail -30 build/$(2)/$(1).log; exit 1; }; \
  echo "$(1) of $(2): $$(( $$(date +%s) - start )) s" | tee -a build/$(2)/runtimes.txt

build/%/1_synth.v: build/%/synth.md5
	@echo "synthesis of $*"
	@start=$$(date +%s); LEVEL=$* OUT_DIR=build/$* RTL_FILES="$(RTL_$*)" YOSYS_MAX_THREADS=$(THREADS) \
	  $(YOSYS) -c flow/synth/synth.tcl > build/$*/synth.log 2>&1 || { tail -30 build/$*/synth.log; exit 1; }; \
	  echo "synthesis of $*: $$(( $$(date +%s) - start )) s" | tee -a build/$*/runtimes.txt
	@cat build/$*/synth_cells.txt

build/%/2_floorplan.odb: build/%/floorplan.md5 build/%/1_synth.v
	@echo "floorplan of $*"
	@$(call run_openroad,floorplan,$*)

build/%/3_1_global.odb: build/%/global.md5 build/%/2_floorplan.odb
	@echo "global placement of $*"
	@$(call run_openroad,global_place,$*)

build/%/3_2_repair.odb: build/%/repair.md5 build/%/3_1_global.odb
	@echo "design repair of $*"
	@$(call run_openroad,repair_design,$*)

build/%/3_place.odb: build/%/detail.md5 build/%/3_2_repair.odb
	@echo "detailed placement and timing repair of $*"
	@$(call run_openroad,detail_place,$*)
	@cat build/$*/3_place.summary

build/%/4_cts.odb: build/%/clock.md5 build/%/3_place.odb
	@echo "clock tree of $*"
	@$(call run_openroad,clock_tree,$*)
	@cat build/$*/4_cts.summary

build/%/5_1_route_global.odb: build/%/route_global.md5 build/%/4_cts.odb
	@echo "global route of $*"
	@$(call run_openroad,global_route,$*)
	@cat build/$*/5_1_route_global.summary

build/%/5_2_route.odb: build/%/route.md5 build/%/5_1_route_global.odb
	@echo "detailed route of $*"
	@$(call run_openroad,detail_route,$*)
	@grep -h 'Total number of violations\|DRVs' build/$*/detail_route.log | tail -3

build/%/6_final.odb: build/%/final.md5 build/%/5_2_route.odb
	@echo "fill and extraction of $*"
	@$(call run_openroad,final,$*)
	@cat build/$*/6_final.summary

build/%/6_final.gds: build/%/gds.md5 build/%/6_final.odb
	@echo "GDS of $*"
	@bash flow/lib/gds.sh $* build/$* > build/$*/gds.log 2>&1 || { tail -20 build/$*/gds.log; exit 1; }

# The global route of a placed level, for its overflow. It saves nothing.
congestion-%: build/%/3_place.odb
	@$(call run_openroad,congestion,$*)

# CHECKS
# CI takes the lane through global placement, where the flow stops on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an open
# supply, and then holds the result to the floorplan targets.
ci-flow: build/agu_lane/3_1_global.odb
	@$(MAKE) --no-print-directory check-floorplan LEVEL=agu_lane DB=3_1_global

check_env = LEVEL=$(1) OUT_DIR=build/$(1) SDC_FILE=constraints/$(1).sdc THREADS=$(THREADS) CHECK_DB=$(2)

check-floorplan: build/$(LEVEL)/$(DB).odb
	@$(call check_env,$(LEVEL),$<) $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a lane whose tensor-engine pin was moved to the south.
check-floorplan-bad: build/agu_lane/3_1_global.odb
	@mkdir -p build/agu_lane/bad
	@LEVEL=agu_lane OUT_DIR=build/agu_lane/bad THREADS=$(THREADS) \
	  $(OPENROAD) tests/cases/floorplan_pin_moved.tcl > build/agu_lane/bad/make_case.log 2>&1
	@if $(call check_env,agu_lane,build/agu_lane/bad/pin_moved.odb) \
	    $(OPENROAD) scripts/check_floorplan.tcl > build/agu_lane/bad/check.log 2>&1; then \
	  echo "check_floorplan passed a lane with a misplaced pin"; exit 1; \
	elif grep -q "FAIL pins te_ld_data\[0\]" build/agu_lane/bad/check.log; then \
	  echo "check_floorplan rejects the misplaced pin, as it must"; \
	else \
	  tail -20 build/agu_lane/bad/check.log; echo "check_floorplan failed for another reason"; exit 1; \
	fi

clean-%:
	rm -rf build/$*

-include flow/agu_top/top.mk

# TESTS AND MODELS
.PHONY: test model
test:
	@bash scripts/test_suite.sh

model:
	@command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	@$(MAKE) --no-print-directory -C model/murphi

# RESET CHECK
.PHONY: reset-xcheck reset-xcheck-bad
reset-xcheck:
	@bash scripts/reset_xcheck.sh

# The check must fail, with exit status 1, on a lane whose te_ld_valid register
# has lost its reset, and name that output of all four lanes.
reset-xcheck-bad:
	@bash tests/cases/reset_xcheck_lost_reset.sh build/xcheck/bad
	@status=0; bash scripts/reset_xcheck.sh -o build/xcheck/bad build/xcheck/bad/lane_load_rotate.v \
	  > build/xcheck/bad/check.log 2>&1 || status=$$?; \
	grep '^FAIL\|^reset_xcheck' build/xcheck/bad/check.log; \
	if [ $$status -eq 0 ]; then \
	  echo "reset_xcheck passed a te_ld_valid register without reset"; exit 1; \
	elif [ $$status -eq 1 ] && [ $$(grep -c '^FAIL te[0-3]_ld_valid unknown' build/xcheck/bad/check.log) -eq 4 ]; then \
	  echo "reset_xcheck rejects the lost reset, as it must"; \
	else \
	  tail -20 build/xcheck/bad/check.log; echo "reset_xcheck failed for another reason"; exit 1; \
	fi

# HAND-OFF VIEWS
# Each level's views come from its final database: the abstract, one timing
# model a corner, each written in a session of its own, the netlist, the
# extracted parasitics, the functional constraints and the GDS.
VIEW_CORNERS := SS TT FF
VIEW_DIR := build/views

define view_rules
views-$(1): $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(1)/$(1)_$(corner).lib) $(VIEW_DIR)/$(1)/$(1).lef $(VIEW_DIR)/$(1)/$(1).sdc

$(VIEW_DIR)/$(1)/$(1).lef: build/$(1)/6_final.gds
	@mkdir -p $$(@D)
	@cp build/$(1)/6_final.gds $$(@D)/$(1).gds
	@cp build/$(1)/6_final.v $$(@D)/$(1).v
	@cp build/$(1)/6_final.spef $$(@D)/$(1).spef
	@PARTITION=$(1) PLACED_DB=build/$(1)/6_final.odb OUT_DIR=$$(@D) THREADS=$(THREADS) \
	  $(OPENROAD) flow/abstract/lef.tcl > $$(@D)/lef.log 2>&1 || { tail -20 $$(@D)/lef.log; exit 1; }

$(VIEW_DIR)/$(1)/$(1).sdc: build/$(1)/6_final.gds
	@mkdir -p $$(@D)
	@LEVEL=$(1) SDC_OUT=$$@ $(OPENROAD) flow/abstract/sdc.tcl > $$(@D)/sdc.log 2>&1 || { tail -20 $$(@D)/sdc.log; exit 1; }

$(VIEW_DIR)/$(1)/$(1)_%.lib: build/$(1)/6_final.gds
	@mkdir -p $$(@D)
	@PARTITION=$(1) PLACED_DB=build/$(1)/6_final.odb SPEF=build/$(1)/6_final.spef OUT_DIR=$$(@D) CORNER=$$* THREADS=$(THREADS) \
	  $(OPENROAD) flow/abstract/timing.tcl > $$(@D)/timing_$$*.log 2>&1 || { tail -20 $$(@D)/timing_$$*.log; exit 1; }
endef
$(foreach level,$(LEVELS) agu_top,$(eval $(call view_rules,$(level))))
