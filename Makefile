THREADS ?= 6
# The detailed router's thread count, pinned like THREADS; it may differ from
# the placement's, since it changes no placement.
ROUTE_THREADS ?= $(THREADS)
LEVELS := agu_lane agu_merge
LEVEL ?= agu_lane
DB ?= 3_place
FINAL_SOURCE_agu_lane ?= 5_5_timing_eco
FINAL_SOURCE_agu_merge ?= 5_5_timing_eco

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
floorplan_inputs = flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/pins.tcl flow/$(1)/floorplan.tcl \
  flow/scan/swap.tcl $(call level_files,$(1))
global_inputs = flow/lib/global_place.tcl flow/scan/stitch.tcl $(call level_files,$(1))
repair_inputs = flow/lib/repair_design.tcl $(call level_files,$(1))
detail_inputs = flow/lib/detail_place.tcl $(call level_files,$(1))
clock_inputs = flow/lib/clock_tree.tcl flow/lib/clock_fixes.tcl flow/lib/clock_taps.tcl flow/scan/reorder.tcl flow/$(1)/clock.tcl $(call level_files,$(1))
route_global_inputs = flow/lib/global_route.tcl flow/$(1)/clock.tcl $(call level_files,$(1))
route_inputs = flow/lib/detail_route.tcl $(wildcard flow/$(1)/detail_route.tcl) $(call level_files,$(1))
route_eco_inputs = flow/lib/route_eco.tcl flow/lib/clock_fixes.tcl flow/lib/clock_taps.tcl flow/lib/gate_skew.tcl $(wildcard flow/$(1)/route_eco.tcl) \
  flow/lib/route_extract.tcl flow/$(1)/clock.tcl $(call level_files,$(1))
marker_eco_inputs = flow/lib/marker_eco.tcl flow/$(1)/clock.tcl $(call level_files,$(1))
timing_eco_inputs = flow/lib/timing_eco.tcl flow/lib/stage_extract.tcl flow/lib/net_names.tcl flow/lib/clock_fixes.tcl flow/lib/gate_skew.tcl \
  flow/lib/clock_tree.tcl $(wildcard flow/$(1)/timing_eco.tcl) flow/$(1)/clock.tcl $(call level_files,$(1))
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
route-eco-%: build/%/5_3_route_eco.odb ;
marker-eco-%: build/%/5_4_marker_eco.odb ;
timing-eco-%: build/%/5_5_timing_eco.odb ;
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

# Only the levels that the goals build have their stamps checked, so that a
# make of one level, or of a check, leaves the others' stamps alone. The ECO
# revision's goals name a level too, but only read its final database, so
# they never stamp the base revision's stages.
stamp_goals := $(filter-out eco-%,$(if $(MAKECMDGOALS),$(MAKECMDGOALS),all))
# A floorplan check stamps only the level it reads, so that a check of one
# partition at its own thread count leaves the other's stamps alone.
stamp_levels := $(foreach level,$(LEVELS),$(if $(or $(findstring $(level),$(stamp_goals)), \
  $(filter all place final synth ci-flow,$(stamp_goals)), \
  $(and $(filter check-floorplan%,$(stamp_goals)),$(filter $(level),$(LEVEL)))),$(level)))

ifeq ($(filter clean-%,$(MAKECMDGOALS)),)
$(foreach level,$(stamp_levels), \
  $(call update_stamp,$(level),synth,$(call synth_inputs,$(level))) \
  $(call update_stamp,$(level),floorplan,$(call floorplan_inputs,$(level)),threads $(THREADS)) \
  $(call update_stamp,$(level),global,$(call global_inputs,$(level)),threads $(THREADS)) \
  $(call update_stamp,$(level),repair,$(call repair_inputs,$(level)),threads $(THREADS)) \
  $(call update_stamp,$(level),detail,$(call detail_inputs,$(level)),threads $(THREADS)) \
  $(call update_stamp,$(level),clock,$(call clock_inputs,$(level)),threads $(THREADS)) \
  $(call update_stamp,$(level),route_global,$(call route_global_inputs,$(level)),threads $(THREADS)) \
  $(call update_stamp,$(level),route,$(call route_inputs,$(level)),threads $(ROUTE_THREADS)) \
  $(call update_stamp,$(level),route_eco,$(call route_eco_inputs,$(level)),threads $(THREADS) $(ROUTE_THREADS)) \
  $(call update_stamp,$(level),marker_eco,$(call marker_eco_inputs,$(level)),threads $(ROUTE_THREADS)) \
  $(call update_stamp,$(level),timing_eco,$(call timing_eco_inputs,$(level)),threads $(ROUTE_THREADS)) \
  $(call update_stamp,$(level),final,$(call final_inputs,$(level)),threads $(THREADS) from $(FINAL_SOURCE_$(level))) \
  $(call update_stamp,$(level),gds,$(call gds_inputs,$(level))))
endif

# STAGES
run_openroad = start=$$(date +%s); $(3) LEVEL=$(2) OUT_DIR=build/$(2) SDC_FILE=constraints/$(2).sdc THREADS=$(if $(4),$(4),$(THREADS)) \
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
	@$(call run_openroad,detail_route,$*,,$(ROUTE_THREADS))
	@grep -h 'Total number of violations\|DRVs' build/$*/detail_route.log | tail -3

build/%/5_2_route.spef: build/%/route_eco.md5 build/%/5_2_route.odb
	@echo "extraction of the routed $*"
	@$(call run_openroad,route_extract,$*)

build/%/5_3_route_eco.odb: build/%/route_eco.md5 build/%/5_2_route.odb build/%/5_2_route.spef
	@echo "repair of the routed $*"
	@$(call run_openroad,route_eco,$*,,$(ROUTE_THREADS))
	@grep -h 'Register means\|clock gates delayed\|delay buffers ahead of late\|instances new\|nets routed again\|Total number of violations' build/$*/route_eco.log | tail -6

# Supply markers that the routed repair's route left are routed again around
# obstructions over the supply shapes (flow/lib/marker_eco.tcl).
build/%/5_4_marker_eco.odb: build/%/marker_eco.md5 build/%/5_3_route_eco.odb
	@echo "supply marker repair of $*"
	@$(call run_openroad,marker_eco,$*,,$(ROUTE_THREADS))
	@grep -h 'markers after the routed repair\|nets routed again\|Total number of violations\|obstructions removed' build/$*/marker_eco.log | tail -5

# The timing repair on the routed wires (flow/lib/timing_eco.tcl) reads the
# supply marker repair's database with its own extraction, made in a session
# of its own (flow/lib/stage_extract.tcl).
build/%/5_4_marker_eco.spef: build/%/timing_eco.md5 build/%/5_4_marker_eco.odb
	@echo "extraction of the routed $* after the supply marker repair"
	@$(call run_openroad,stage_extract,$*,EXTRACT_STAGE=5_4_marker_eco)

build/%/5_5_timing_eco.odb: build/%/timing_eco.md5 build/%/5_4_marker_eco.odb build/%/5_4_marker_eco.spef
	@echo "timing repair of the routed $*"
	@$(call run_openroad,timing_eco,$*,,$(ROUTE_THREADS))
	@grep -h 'registers moved to an earlier leaf\|instances new\|nets routed again\|Total number of violations' build/$*/timing_eco.log | tail -5

# The final stage starts from the timing repair, the last ECO on the
# routed database. FINAL_SOURCE_<level>=5_2_route takes it straight from the
# detailed route instead, for a first pass on a level whose routed repair
# has not run.
.SECONDEXPANSION:
build/%/6_final.odb: build/%/final.md5 build/%/$$(FINAL_SOURCE_$$*).odb
	@echo "fill and extraction of $* from $(FINAL_SOURCE_$*)"
	@$(call run_openroad,final,$*,ROUTE_STAGE=$(FINAL_SOURCE_$*))
	@cat build/$*/6_final.summary

build/%/6_final.gds: build/%/gds.md5 build/%/6_final.odb
	@echo "GDS of $*"
	@bash flow/lib/gds.sh $* build/$* > build/$*/gds.log 2>&1 || { tail -20 build/$*/gds.log; exit 1; }

# The global route of a placed level, for its overflow. It saves nothing.
congestion-%: build/%/3_place.odb
	@$(call run_openroad,congestion,$*)

# Nets across each vertical line of a placed level, 5 um apart, and the
# horizontal tracks at the busiest line. The report lands beside the
# database (build/LEVEL/DB.odb, where DB is a stage or a path).
.PHONY: crossings
crossings_db = $(if $(filter %.odb,$(DB)),$(DB),build/$(LEVEL)/$(DB).odb)

crossings:
	@LEVEL=$(LEVEL) DB=$(crossings_db) REPORT=$(basename $(crossings_db)).crossings.rpt \
	  $(OPENROAD) -no_splash scripts/crossings.tcl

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

# SCAN
# Shift simulation through every chain of one level, on build/LEVEL/DB.odb,
# where DB is a stage or a path. By default it takes the final database once
# it exists and the placed one before.
.PHONY: scan-shift scan-shift-bad
SCAN_DIR := build/scan
scan_db = $(if $(filter command line environment,$(origin DB)),$(if $(filter %.odb,$(DB)),$(DB),build/$(1)/$(DB).odb),$(firstword $(wildcard build/$(1)/6_final.odb) build/$(1)/3_place.odb))

scan-shift:
	@bash scripts/scan_shift.sh -o $(SCAN_DIR)/$(LEVEL) $(LEVEL) $(call scan_db,$(LEVEL))

# The check must fail, with exit status 1, on a lane whose chain 3 is cut at
# its 500th flop, name the cut, and still pass the other seven chains.
scan-shift-bad:
	@mkdir -p $(SCAN_DIR)/bad
	@SOURCE_DB=$(call scan_db,agu_lane) OUT_DIR=$(SCAN_DIR)/bad $(OPENROAD) tests/cases/scan_si_moved.tcl \
	  > $(SCAN_DIR)/bad/make_case.log 2>&1 || { tail -20 $(SCAN_DIR)/bad/make_case.log; exit 1; }
	@status=0; bash scripts/scan_shift.sh -o $(SCAN_DIR)/bad/check -l build/agu_lane/scan_chains.txt \
	  agu_lane $(SCAN_DIR)/bad/si_moved.odb > $(SCAN_DIR)/bad/check.log 2>&1 || status=$$?; \
	grep '^FAIL\|^chain 3:\|^scan_shift agu_lane: [0-9]* chains' $(SCAN_DIR)/bad/check.log; \
	if [ $$status -eq 0 ]; then \
	  echo "scan_shift passed a lane with a cut chain"; exit 1; \
	elif [ $$status -eq 1 ] && grep -q '^FAIL chain 3 ends after ' $(SCAN_DIR)/bad/check.log \
	    && grep -q '^chain 3: .* FAIL .* the pattern does not come out$$' $(SCAN_DIR)/bad/check.log \
	    && [ $$(grep -c '^chain [0-9]*: .* PASS ' $(SCAN_DIR)/bad/check.log) -eq 7 ] \
	    && tail -n 1 $(SCAN_DIR)/bad/check.log | grep -q ', FAIL$$'; then \
	  echo "scan_shift rejects the cut chain 3, as it must"; \
	else \
	  tail -20 $(SCAN_DIR)/bad/check.log; echo "scan_shift failed for another reason"; exit 1; \
	fi

clean-%:
	rm -rf build/$*

-include flow/agu_top/top.mk

# SIGN-OFF
# Rebuilds every level to GDS and runs signoff and the project's own checks.
# It takes hours and runs outside CI.
.PHONY: signoff flat-timing flat-timing-bad
signoff:
	@bash scripts/signoff_all.sh

# TESTS AND MODELS
.PHONY: test model
test:
	@bash scripts/test_suite.sh

# MERGE RTL AGAINST AN EARLIER COMMIT
# Random traffic into the merge RTL and that of COMPARE_BASE side by side,
# every output compared in every cycle. The bad case must fail on a one-line
# change to the drained-line test of the check.
.PHONY: merge-compare merge-compare-bad
COMPARE_BASE ?= 3091ec4
COMPARE_CYCLES ?= 1000000
COMPARE_SEEDS ?= 1 2 3 4

merge-compare:
	@bash tests/merge_compare.sh -b $(COMPARE_BASE) -o build/merge_compare -c $(COMPARE_CYCLES) -s "$(COMPARE_SEEDS)"

merge-compare-bad:
	@bash tests/cases/merge_compare_drain_newest.sh build/merge_compare/bad
	@status=0; bash tests/merge_compare.sh -b $(COMPARE_BASE) -o build/merge_compare/bad -c 2000000 -s 1 \
	  build/merge_compare/bad/merge_check.v > build/merge_compare/bad/check.log 2>&1 || status=$$?; \
	grep '^COMPARE' build/merge_compare/bad/check.log; \
	if [ $$status -eq 0 ]; then \
	  echo "merge_compare passed a check without the newest-entry test"; exit 1; \
	elif [ $$status -eq 1 ] && grep -q '^COMPARE FAIL at cycle' build/merge_compare/bad/check.log; then \
	  echo "merge_compare rejects the check without the newest-entry test, as it must"; \
	else \
	  tail -20 build/merge_compare/bad/check.log; echo "merge_compare failed for another reason"; exit 1; \
	fi

# DIRECTED RUNS
# The runs of the top's testbench for stores done with a beat taken ahead, a
# write beside read streams, a read and a write beside write streams on a port
# with scarce credits, a read and a write beside reads that drains keep
# releasing, busy during a store, a fabric reset during a PUSH, short core
# resets and a second reset close behind the first.
# directed-base runs each on the RTL of its base, read from git, where each
# must fail. scarceread passes on DIRECTED_BASE, so it runs on
# DIRECTED_TURN_BASE, where first-class drains keep a port with scarce credits
# from its reads. releasedread runs on DIRECTED_RELEASE_BASE, the last RTL in
# which released reads go ahead of every new read, so that a new read beside
# reads that drains keep releasing waits there without bound. The target needs
# the history, so it runs outside CI.
.PHONY: directed directed-base
DIRECTED_BASE ?= b25773c
DIRECTED_TURN_BASE ?= cdf3f54
DIRECTED_RELEASE_BASE ?= e7778c1
DIRECTED_RUNS := storesahead writedrain scarceread releasedread storebusy pushreset shortreset resetpairs
DIRECTED_TURN_RUNS := scarceread
DIRECTED_RELEASE_RUNS := releasedread
DIRECTED_BASE_RUNS := $(filter-out $(DIRECTED_TURN_RUNS) $(DIRECTED_RELEASE_RUNS),$(DIRECTED_RUNS))

directed:
	@bash tests/directed.sh -o build/directed -t "$(DIRECTED_RUNS)"

directed-base:
	@mkdir -p build/directed_base/turn build/directed_base/release
	@status=0; bash tests/directed.sh -b $(DIRECTED_BASE) -o build/directed_base -t "$(DIRECTED_BASE_RUNS)" \
	  > build/directed_base/check.log 2>&1 || status=$$?; \
	turn_status=0; bash tests/directed.sh -b $(DIRECTED_TURN_BASE) -o build/directed_base/turn -t "$(DIRECTED_TURN_RUNS)" \
	  > build/directed_base/turn/check.log 2>&1 || turn_status=$$?; \
	release_status=0; bash tests/directed.sh -b $(DIRECTED_RELEASE_BASE) -o build/directed_base/release \
	  -t "$(DIRECTED_RELEASE_RUNS)" > build/directed_base/release/check.log 2>&1 || release_status=$$?; \
	logs="build/directed_base/check.log build/directed_base/turn/check.log build/directed_base/release/check.log"; \
	grep -hv '^directed: RTL of' $$logs; \
	failed=$$(cat $$logs | grep -c '^directed: [a-z]* FAIL '); \
	if [ $$status -eq 1 ] && [ $$turn_status -eq 1 ] && [ $$release_status -eq 1 ] && [ $$failed -eq $(words $(DIRECTED_RUNS)) ]; then \
	  echo "every directed run fails on its base ($(DIRECTED_TURN_RUNS) on $(DIRECTED_TURN_BASE), $(DIRECTED_RELEASE_RUNS) on $(DIRECTED_RELEASE_BASE), the others on $(DIRECTED_BASE)), as it must"; \
	elif [ $$status -le 1 ] && [ $$turn_status -le 1 ] && [ $$release_status -le 1 ]; then \
	  echo "a directed run passed on its base"; exit 1; \
	else \
	  echo "the directed runs could not be built on $(DIRECTED_BASE), $(DIRECTED_TURN_BASE) or $(DIRECTED_RELEASE_BASE)"; exit 1; \
	fi

# ECO REVISION
# The next stepping's RTL is a copy of rtl/ with the patches in eco/ applied,
# in build/eco/rtl. rtl/ itself stays the frozen base revision. A patch must
# apply exactly, with no offset or fuzz. The bench and model take the ECO
# revision from the define AGU_ECO.
.PHONY: eco-rtl eco-bench eco-directed eco-directed-base
ECO_DIR := build/eco
ECO_PATCHES := eco/agu_merge.patch eco/agu_lane.patch
ECO_BENCH_RUNS = $(shell jq -r '.bench.plusargs[]' designs/agu_top.json | sed 's/^+test=//')
ECO_RUNS := xorgroups idleclose

eco-rtl:
	@rm -rf $(ECO_DIR)/rtl
	@mkdir -p $(ECO_DIR)
	@cp -r rtl $(ECO_DIR)/rtl
	@for patch in $(ECO_PATCHES); do \
	  log=$(ECO_DIR)/$$(basename $$patch .patch).log; \
	  if patch -d $(ECO_DIR) -p1 -F0 -N --no-backup-if-mismatch -i $(CURDIR)/$$patch > $$log 2>&1 \
	      && ! grep -qi 'offset\|fuzz' $$log; then \
	    echo "eco-rtl: $$patch applied to $(ECO_DIR)/rtl"; \
	  else \
	    cat $$log; echo "eco-rtl: $$patch does not apply cleanly to rtl/"; exit 1; \
	  fi; \
	done

# The top's bench runs, which are also the partitions' bench runs in
# signoff, the directed runs and the ECO runs, on the patched copy with the
# model in the ECO revision.
eco-bench: eco-rtl
	@bash tests/directed.sh -r $(ECO_DIR)/rtl -d AGU_ECO -o $(ECO_DIR)/bench \
	  -t "$(ECO_BENCH_RUNS) $(DIRECTED_RUNS) $(ECO_RUNS)"

# The two ECO runs alone, on the patched copy.
eco-directed: eco-rtl
	@bash tests/directed.sh -r $(ECO_DIR)/rtl -d AGU_ECO -o $(ECO_DIR)/directed -t "$(ECO_RUNS)"

# Synthesis of a partition's ECO RTL with the flow's own script, in
# build/eco/LEVEL, and the cells it adds over the base synthesis in
# build/LEVEL: the totals, the cells of each module that changed, over all
# its copies, and the partition's cells by type with the threshold flavours
# taken together. ABC maps every module again, so modules that the patches
# do not touch can also move by a few percent.
.PHONY: eco-cells
eco_module_cells = awk '/^module / { name = $$2; sub(/^\\/, "", name); sub(/[$$(].*/, "", name) } \
  $$1 ~ /_ASAP7_75t_|^fakere/ { count[name]++ } END { for (name in count) print name, count[name] }' $(1) | sort

eco-synth-%: eco-rtl
	@mkdir -p $(ECO_DIR)/$*
	@echo "synthesis of the ECO revision of $*"
	@start=$$(date +%s); LEVEL=$* OUT_DIR=$(ECO_DIR)/$* RTL_FILES="$(subst rtl/,$(ECO_DIR)/rtl/,$(RTL_$*))" \
	  YOSYS_MAX_THREADS=$(THREADS) $(YOSYS) -c flow/synth/synth.tcl > $(ECO_DIR)/$*/synth.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/$*/synth.log; exit 1; }; \
	  echo "synthesis of the ECO revision of $*: $$(( $$(date +%s) - start )) s"

eco-cells: $(addprefix eco-synth-,$(LEVELS))
	@$(MAKE) --no-print-directory synth
	@for level in $(LEVELS); do \
	  base=build/$$level; eco=$(ECO_DIR)/$$level; \
	  echo "$$level: $$(awk '$$1 == "cells" || $$1 == "flops" { printf "%s ", $$0 }' $$base/synth_cells.txt) base, $$(awk '$$1 == "cells" || $$1 == "flops" { printf "%s ", $$0 }' $$eco/synth_cells.txt) ECO" | tr -s ' '; \
	  $(call eco_module_cells,$$base/1_synth.v) > $$eco/modules_base.txt; \
	  $(call eco_module_cells,$$eco/1_synth.v) > $$eco/modules.txt; \
	  join -a1 -a2 -e 0 -o 0,1.2,2.2 $$eco/modules_base.txt $$eco/modules.txt \
	    | awk -v level=$$level '$$2 != $$3 { printf "%s module %s: %d cells, ECO %d (%+d)\n", level, $$1, $$2, $$3, $$3 - $$2 }'; \
	  awk -v level=$$level 'FNR == 1 { file++ } \
	    $$1 ~ /^[0-9]+$$/ && $$3 ~ /_ASAP7_75t_/ { cell = $$3; sub(/_ASAP7_75t_.*/, "", cell); count[file, cell] += $$1; cells[cell] = 1 } \
	    END { for (cell in cells) { delta = count[2, cell] - count[1, cell]; \
	            if (delta > 0) { added += delta; printf "%s cell %s %+d\n", level, cell, delta } \
	            else if (delta < 0) { removed -= delta; printf "%s cell %s %+d\n", level, cell, delta } } \
	          printf "%s: %d cells added and %d removed by type, net %+d\n", level, added, removed, added - removed }' \
	    $$base/synth_stat.txt $$eco/synth_stat.txt | sort; \
	done

# LAYOUT ECO
# Each partition's ECO is a script (flow/eco/LEVEL.tcl) on the base
# revision's final database, build/LEVEL/6_final.odb, which is also the start
# of the [frozen] table in signoff/LEVEL_eco.toml. It writes
# build/eco/LEVEL/5_6_eco.odb with its netlist, and the flow's final stage,
# GDS and views follow in build/eco/LEVEL and build/eco/views, where the ECO
# configurations read them. ECO_SOURCE_DB names another database for a
# trial, such as a copy of a global route, where the detailed route is
# skipped.
# The base database is read and never built from here, so that an ECO goal
# cannot rebuild or restamp the base revision's layout. Its checksum is part
# of the ECO stamp instead, so the ECO runs again whenever the base's final
# database changes.
.PHONY: eco-layout eco-final eco-views
eco_source_db = $(if $(ECO_SOURCE_DB),$(ECO_SOURCE_DB),build/$(1)/6_final.odb)
eco_layout_inputs = $(call eco_source_db,$(1)) flow/eco/start.tcl flow/eco/cells.tcl flow/eco/finish.tcl \
  flow/eco/$(1).tcl $(ECO_SCRIPTS_$(1)) flow/$(1)/eco.tcl flow/$(1)/clock.tcl $(call level_files,$(1))
ECO_SCRIPTS_agu_merge := flow/eco/module_ports.tcl
eco_synth_inputs = $(ECO_PATCHES) $(call synth_inputs,$(1))
eco_layout_goals := eco-layout% eco-final% eco-views%

ifneq ($(filter $(eco_layout_goals),$(MAKECMDGOALS)),)
$(foreach level,$(filter $(if $(filter eco-layout eco-final eco-views,$(MAKECMDGOALS)),$(LEVELS),$(foreach goal,$(filter $(eco_layout_goals),$(MAKECMDGOALS)),$(lastword $(subst -, ,$(goal))))),$(LEVELS)), \
  $(call update_stamp,eco/$(level),synth,$(call eco_synth_inputs,$(level))) \
  $(call update_stamp,eco/$(level),eco_layout,$(call eco_layout_inputs,$(level)),threads $(THREADS)) \
  $(call update_stamp,eco/$(level),final,$(call final_inputs,$(level)) $(gds_inputs),threads $(THREADS)))
endif

eco-layout: $(addprefix eco-layout-,$(LEVELS))
eco-final: $(addprefix eco-final-,$(LEVELS))
eco-views: $(addprefix eco-views-,$(LEVELS))
eco-layout-%: $(ECO_DIR)/%/5_6_eco.odb ;
eco-final-%: $(ECO_DIR)/%/6_final.gds ;

$(ECO_DIR)/%/1_synth.v: $(ECO_DIR)/%/synth.md5
	@$(MAKE) --no-print-directory eco-synth-$*

$(ECO_DIR)/%/5_6_eco.odb: $(ECO_DIR)/%/eco_layout.md5 $(ECO_DIR)/%/1_synth.v
	@test -f $(call eco_source_db,$*) || { echo "$(call eco_source_db,$*) is missing: the base revision's final stage (make final-$*) comes first"; exit 1; }
	@echo "layout ECO of $* on $(call eco_source_db,$*)"
	@start=$$(date +%s); LEVEL=$* OUT_DIR=$(ECO_DIR)/$* SDC_FILE=constraints/$*.sdc THREADS=$(THREADS) \
	  ECO_LAYOUT_SOURCE=$(call eco_source_db,$*) ECO_NETLIST=$(ECO_DIR)/$*/1_synth.v \
	  $(OPENROAD) flow/eco/$*.tcl > $(ECO_DIR)/$*/eco_layout.log 2>&1 || { tail -30 $(ECO_DIR)/$*/eco_layout.log; exit 1; }; \
	  echo "layout ECO of $*: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/$*/runtimes.txt
	@grep -h 'fillers removed\|cells added\|nets routed again\|Total number of violations' $(ECO_DIR)/$*/eco_layout.log | tail -4
	@cat $(ECO_DIR)/$*/5_6_eco.summary

$(ECO_DIR)/%/6_final.odb: $(ECO_DIR)/%/final.md5 $(ECO_DIR)/%/5_6_eco.odb
	@echo "fill and extraction of the ECO revision of $*"
	@start=$$(date +%s); LEVEL=$* OUT_DIR=$(ECO_DIR)/$* SDC_FILE=constraints/$*.sdc THREADS=$(THREADS) ROUTE_STAGE=5_6_eco \
	  $(OPENROAD) flow/lib/final.tcl > $(ECO_DIR)/$*/final.log 2>&1 || { tail -30 $(ECO_DIR)/$*/final.log; exit 1; }; \
	  echo "final of the ECO revision of $*: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/$*/runtimes.txt
	@cat $(ECO_DIR)/$*/6_final.summary

$(ECO_DIR)/%/6_final.gds: $(ECO_DIR)/%/6_final.odb
	@bash flow/lib/gds.sh $* $(ECO_DIR)/$* > $(ECO_DIR)/$*/gds.log 2>&1 || { tail -20 $(ECO_DIR)/$*/gds.log; exit 1; }

# Each ECO run must fail on the base RTL with the model in the ECO revision,
# on its own message: xorgroups on a request at the port of a[1:0], and
# idleclose on the stale line or the line kept open.
eco-directed-base:
	@mkdir -p $(ECO_DIR)/directed_base
	@status=0; bash tests/directed.sh -d AGU_ECO -o $(ECO_DIR)/directed_base -t "$(ECO_RUNS)" \
	  > $(ECO_DIR)/directed_base/check.log 2>&1 || status=$$?; \
	grep '^directed: [a-z]* \(PASS\|FAIL\)' $(ECO_DIR)/directed_base/check.log; \
	if [ $$status -ne 1 ]; then \
	  tail -20 $(ECO_DIR)/directed_base/check.log; echo "the ECO runs could not be built or passed on the base RTL"; exit 1; \
	elif grep -q '^ERROR .*port [0-3] got line [0-9a-f]* of bank group' $(ECO_DIR)/directed_base/xorgroups.log \
	    && grep -q '^ERROR .*idleclose' $(ECO_DIR)/directed_base/idleclose.log; then \
	  echo "both ECO runs fail on the base RTL with the ECO model, as they must"; \
	else \
	  echo "an ECO run passed on the base RTL or failed for another reason"; exit 1; \
	fi

# Built without AGU_ECO, the bench must drive the block exactly as the bench of
# ECO_STIMULUS_BASE did, in every run of the bench and every directed run, so
# that the base revision's bench, mutant and coverage figures still hold. That
# bench is checked out into a temporary worktree, and the target needs the
# history, so it runs outside CI. releasedread is left out, because that bench
# has no such run to compare with.
.PHONY: eco-stimulus
ECO_STIMULUS_BASE ?= 5fd6828
ECO_STIMULUS_NEWER := releasedread

eco-stimulus:
	@checkout=$$(mktemp -d /tmp/agu_stimulus.XXXXXX); \
	git worktree add --detach -q $$checkout $(ECO_STIMULUS_BASE) || exit 2; \
	status=0; bash tests/stimulus_compare.sh -c $$checkout -o $(ECO_DIR)/stimulus \
	  -t "$(ECO_BENCH_RUNS) $(filter-out $(ECO_STIMULUS_NEWER),$(DIRECTED_RUNS))" || status=$$?; \
	git worktree remove --force $$checkout; \
	exit $$status

# The ECO revision's sign-off configurations, function checks only, which
# need no layout. The levels run one after another, because the mutants of
# each take about ten minutes at two jobs.
.PHONY: eco-signoff-function
ECO_CONFIGS := agu_lane_eco agu_merge_eco agu_top_eco
ECO_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

eco-signoff-function: eco-rtl
	@mkdir -p $(ECO_DIR)/signoff
	@status=0; for config in $(ECO_CONFIGS); do \
	  log=$(ECO_DIR)/signoff/function_$$config.log; \
	  signoff run signoff/$$config.toml -j 2 --only $(ECO_FUNCTION_CHECKS) \
	    --out $(ECO_DIR)/signoff/function_$$config > $$log 2>&1; \
	  grep '^\(PASS\|FAIL\|OPEN\) \|^SIGNOFF' $$log; \
	  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' $$log || status=1; \
	done; exit $$status

model:
	@command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	@$(MAKE) --no-print-directory -C model/murphi

# RESET CHECK
.PHONY: reset-xcheck reset-xcheck-bad reset-xcheck-credit-bad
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

# With its load traffic, the check must also fail on a merge partition whose
# port credit counters have lost their reset, and name a request valid.
reset-xcheck-credit-bad:
	@bash tests/cases/reset_xcheck_lost_credit.sh build/xcheck/bad_credit
	@status=0; bash scripts/reset_xcheck.sh -o build/xcheck/bad_credit build/xcheck/bad_credit/merge_arb.v \
	  > build/xcheck/bad_credit/check.log 2>&1 || status=$$?; \
	grep '^FAIL\|^reset_xcheck' build/xcheck/bad_credit/check.log; \
	if [ $$status -eq 0 ]; then \
	  echo "reset_xcheck passed credit counters without reset"; exit 1; \
	elif [ $$status -eq 1 ] && grep -q '^FAIL sp[0-3]_req_valid unknown' build/xcheck/bad_credit/check.log; then \
	  echo "reset_xcheck rejects the credit counters without reset, as it must"; \
	else \
	  tail -20 build/xcheck/bad_credit/check.log; echo "reset_xcheck failed for another reason"; exit 1; \
	fi

# OWN CHECKS
# The targets that signoff does not measure. The layout checks read
# build/LEVEL/DB.odb, where DB is a stage or a path, and by default the
# routed database once it exists and the placed one before. Without LEVEL
# they take every level that has the target. Each check has a bad case
# that it must reject, with exit status 1 and its own message.
.PHONY: utilization channels outline vt-share read-latency clock-gate-assert
.PHONY: utilization-bad channels-bad outline-bad vt-share-bad read-latency-bad clock-gate-assert-bad
OWN_DIR := build/own

own_levels = $(if $(filter command line environment,$(origin LEVEL)),$(LEVEL),$(1))
own_db = $(if $(filter command line environment,$(origin DB)),$(if $(filter %.odb,$(DB)),$(DB),build/$(1)/$(DB).odb),$(if $(wildcard build/$(1)/6_final.odb),build/$(1)/6_final.odb,build/$(1)/3_place.odb))
own_script = LEVEL=$(1) DB=$(call own_db,$(1)) $(OPENROAD) -no_splash scripts/$(2).tcl
own_levels_run = status=0; $(foreach level,$(call own_levels,$(2)),$(call own_script,$(level),$(1)) || status=1;) exit $$status

# Runs a check on its bad input: $(1) name, $(2) log, $(3) the line it must
# print, $(4) the bad input, $(5) the command.
own_expect = status=0; $(5) > $(2) 2>&1 || status=$$?; grep '^FAIL\|^PASS' $(2); \
  if [ $$status -eq 0 ]; then \
    echo "$(1) passed $(4)"; exit 1; \
  elif [ $$status -eq 1 ] && grep -q '$(3)' $(2); then \
    echo "$(1) rejects $(4), as it must"; \
  else \
    tail -20 $(2); echo "$(1) failed for another reason"; exit 1; \
  fi

own_case = mkdir -p $(OWN_DIR)/bad && SOURCE_DB=$(2) OUT_DIR=$(OWN_DIR)/bad $(OPENROAD) -no_splash tests/cases/$(1).tcl \
  > $(OWN_DIR)/bad/$(1).log 2>&1 || { tail -20 $(OWN_DIR)/bad/$(1).log; exit 1; }

utilization:
	@$(call own_levels_run,utilization,agu_lane agu_merge agu_top)

channels:
	@$(call own_script,agu_top,channels)

outline:
	@$(call own_levels_run,outline,agu_lane agu_merge agu_top)

vt-share:
	@$(call own_levels_run,vt_share,agu_lane agu_merge agu_top)

utilization-bad:
	@$(call own_case,utilization_sparse,$(call own_db,agu_lane))
	@$(call own_expect,utilization,$(OWN_DIR)/bad/utilization.log,^FAIL utilization agu_lane [0-9.]*%. below 46%,a lane with a fifth of its cells removed and its rows filled,\
	  LEVEL=agu_lane DB=$(OWN_DIR)/bad/utilization_sparse.odb $(OPENROAD) -no_splash scripts/utilization.tcl)

channels-bad:
	@$(call own_case,channels_wide,$(call own_db,agu_top))
	@$(call own_expect,channels,$(OWN_DIR)/bad/channels.log,^FAIL channel u_lane0 right to u_lane1 11.232 um,a channel of 11.232 um beside lane 1,\
	  DB=$(OWN_DIR)/bad/channels_wide.odb $(OPENROAD) -no_splash scripts/channels.tcl)

outline-bad:
	@$(call own_case,outline_tall,$(call own_db,agu_top))
	@$(call own_expect,outline,$(OWN_DIR)/bad/outline.log,^FAIL outline agu_top width over height 1.714. outside 1.8 to 2.2,a die of 300 um height,\
	  LEVEL=agu_top DB=$(OWN_DIR)/bad/outline_tall.odb $(OPENROAD) -no_splash scripts/outline.tcl)

vt-share-bad:
	@$(call own_case,vt_share_slvt,$(call own_db,agu_lane))
	@$(call own_expect,vt_share,$(OWN_DIR)/bad/vt_share.log,^FAIL vt_share agu_lane SLVT [0-9.]*% of [0-9]* cells. above 35%,a lane with its RVT cells swapped to SLVT,\
	  LEVEL=agu_lane DB=$(OWN_DIR)/bad/vt_share_slvt.odb $(OPENROAD) -no_splash scripts/vt_share.tcl)

read-latency:
	@bash scripts/read_latency.sh -o $(OWN_DIR)/latency

# The return path has one cycle to spare, so one more register must still
# pass at exactly 7 cycles and two must fail at 8.
# BENCH BAD INPUT
# The ordering run must fail on a merge partition without its write bypass.
.PHONY: bench-bypass-bad
bench-bypass-bad:
	@THREADS=2 bash tests/cases/merge_no_write_bypass.sh $(OWN_DIR)/no_bypass

# MERGE LINE COPY
# The bench runs that drain pending entries, with a checker bound into
# merge_pending that holds each held entry's line in merge_lines, and each
# granted drain's line, to the entry's tag. Each bad case must fail the
# stores run on its own message of that checker, with exit status 1.
.PHONY: merge-lines merge-lines-bad
MERGE_LINES_BAD := $(OWN_DIR)/merge_lines_bad

merge-lines:
	@THREADS=2 bash scripts/merge_lines.sh -o $(OWN_DIR)/merge_lines

# Runs one bad case: $(1) case, $(2) the message it must raise, $(3) the bad copy.
merge_lines_expect = bash tests/cases/merge_lines_$(1)_neighbour.sh $(MERGE_LINES_BAD)/$(1) && \
  status=0; THREADS=2 bash scripts/merge_lines.sh -o $(MERGE_LINES_BAD)/$(1) -t stores \
    $(MERGE_LINES_BAD)/$(1)/merge_lines.v > $(MERGE_LINES_BAD)/$(1)/check.log 2>&1 || status=$$?; \
  cat $(MERGE_LINES_BAD)/$(1)/check.log; \
  if [ $$status -eq 0 ]; then \
    echo "merge_lines passed $(3)"; exit 1; \
  elif [ $$status -eq 1 ] && grep -q 'Assertion failed in .*u_check_lines[.a-z0-9_]*: merge_lines: $(2)' \
      $(MERGE_LINES_BAD)/$(1)/check.log; then \
    echo "merge_lines rejects $(3), as it must"; \
  else \
    echo "merge_lines failed for another reason"; exit 1; \
  fi

merge-lines-bad:
	@$(call merge_lines_expect,write,entry [0-9]* is held,a copy written into the neighbouring entry)
	@$(call merge_lines_expect,read,drain of entry,a copy read from the neighbouring entry)

read-latency-bad:
	@bash tests/cases/read_latency_slow_return.sh $(OWN_DIR)/latency_one 1
	@bash scripts/read_latency.sh -o $(OWN_DIR)/latency_one $(OWN_DIR)/latency_one/top_xbar.v \
	  > $(OWN_DIR)/latency_one/check.log 2>&1 || { tail -20 $(OWN_DIR)/latency_one/check.log; exit 1; }
	@grep -q '^PASS read_latency return_to_load 7 cycles' $(OWN_DIR)/latency_one/check.log || \
	  { tail -20 $(OWN_DIR)/latency_one/check.log; echo "read_latency does not count one more register as 7 cycles"; exit 1; }
	@echo "read_latency passes one more register on the return path at 7 cycles, as it must"
	@bash tests/cases/read_latency_slow_return.sh $(OWN_DIR)/latency_two 2
	@$(call own_expect,read_latency,$(OWN_DIR)/latency_two/check.log,^FAIL read_latency return_to_load 8 cycles,two more registers on the return path,\
	  bash scripts/read_latency.sh -o $(OWN_DIR)/latency_two $(OWN_DIR)/latency_two/top_xbar.v)

# The clock gate checkers run inside the four-state reset simulation.
clock-gate-assert:
	@mkdir -p $(OWN_DIR); status=0; bash scripts/reset_xcheck.sh -o $(OWN_DIR)/clock_gate > $(OWN_DIR)/clock_gate.log 2>&1 || status=$$?; \
	grep 'clock gate\|clock_gates\|^reset_xcheck PASS' $(OWN_DIR)/clock_gate.log; \
	if [ $$status -ne 0 ]; then tail -20 $(OWN_DIR)/clock_gate.log; exit 1; fi

clock-gate-assert-bad:
	@bash tests/cases/clock_gate_open_in_reset.sh $(OWN_DIR)/clock_gate_bad
	@$(call own_expect,clock_gate,$(OWN_DIR)/clock_gate_bad/check.log,^FAIL clock gates: [0-9]* of [0-9]* closed while their reset was held,a gate wrapper without the reset override,\
	  bash scripts/reset_xcheck.sh -o $(OWN_DIR)/clock_gate_bad $(OWN_DIR)/clock_gate_bad/agu_clock_gate.v)

# HAND-OFF VIEWS
# Each level's views come from its final database: the abstract, one timing
# model a corner, each written in a session of its own, the netlist, the
# extracted parasitics, the functional constraints and the GDS. The
# arguments are the level, its build folder, the views folder and the goal's
# prefix, so the ECO revision's partitions get their own views beside their
# final databases.
VIEW_CORNERS := SS TT FF
VIEW_DIR := build/views

define view_rules
$(4)-$(1): $(foreach corner,$(VIEW_CORNERS),$(3)/$(1)/$(1)_$(corner).lib) $(3)/$(1)/$(1).lef $(3)/$(1)/$(1).sdc

$(3)/$(1)/$(1).lef: $(2)/6_final.gds
	@mkdir -p $$(@D)
	@cp $(2)/6_final.gds $$(@D)/$(1).gds
	@cp $(2)/6_final.v $$(@D)/$(1).v
	@cp $(2)/6_final.spef $$(@D)/$(1).spef
	@PARTITION=$(1) PLACED_DB=$(2)/6_final.odb OUT_DIR=$$(@D) THREADS=$(THREADS) \
	  $(OPENROAD) flow/abstract/lef.tcl > $$(@D)/lef.log 2>&1 || { tail -20 $$(@D)/lef.log; exit 1; }

$(3)/$(1)/$(1).sdc: $(2)/6_final.gds
	@mkdir -p $$(@D)
	@LEVEL=$(1) LEVEL_DIR=$(2) SDC_OUT=$$@ $(OPENROAD) flow/abstract/sdc.tcl > $$(@D)/sdc.log 2>&1 || { tail -20 $$(@D)/sdc.log; exit 1; }

$(3)/$(1)/$(1)_%.lib: $(2)/6_final.gds
	@mkdir -p $$(@D)
	@PARTITION=$(1) PLACED_DB=$(2)/6_final.odb SPEF=$(2)/6_final.spef OUT_DIR=$$(@D) CORNER=$$* THREADS=$(THREADS) \
	  $(OPENROAD) flow/abstract/timing.tcl > $$(@D)/timing_$$*.log 2>&1 || { tail -20 $$(@D)/timing_$$*.log; exit 1; }
endef
$(foreach level,$(LEVELS) agu_top,$(eval $(call view_rules,$(level),build/$(level),$(VIEW_DIR),views)))
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level),$(ECO_DIR)/$(level),$(ECO_DIR)/views,eco-views)))

# FLAT TIMING
# Every level's final netlist and extracted parasitics in one sta session a
# mode and corner, each copy of the lane under its own path.
FLAT_DIR := build/flat
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner REPORT=$(FLAT_DIR)/$${mode}_$$corner.rpt \
	    sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep '^flat_timing' $(FLAT_DIR)/$${mode}_$$corner.log || { tail -5 $(FLAT_DIR)/$${mode}_$$corner.log; status=1; }; \
	done; done; exit $$status

# The check must fail when the clock runs at twice the rate.
flat-timing-bad:
	@mkdir -p $(FLAT_DIR)/bad
	@if MODE=func CORNER=SS REPORT=$(FLAT_DIR)/bad/func_SS.rpt PERIOD_SCALE=0.5 \
	    sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/bad/func_SS.log 2>&1; then \
	  echo "flat_timing passed a clock at twice the rate"; exit 1; \
	elif grep -q '^flat_timing func SS: setup -.*FAIL' $(FLAT_DIR)/bad/func_SS.log; then \
	  echo "flat_timing rejects the faster clock, as it must"; \
	else \
	  tail -10 $(FLAT_DIR)/bad/func_SS.log; echo "flat_timing failed for another reason"; exit 1; \
	fi
