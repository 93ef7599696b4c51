TOP_DIR := build/agu_top
ABSTRACT_DIR := build/abstract
REVIEW_DIR := build/review
TOP_THREADS := 4
# The detailed route alone runs wider; its stamp holds its own count.
TOP_ROUTE_THREADS := 8
FINAL_SOURCE_agu_top ?= 5_3_route_eco
PARTITIONS := agu_lane agu_merge
PLACED_agu_lane ?= build/agu_lane/3_place.odb
PLACED_agu_merge ?= build/agu_merge/3_place.odb

RTL_agu_top := rtl/agu_top.v $(sort $(wildcard rtl/top_*.v) $(RTL_agu_lane) $(RTL_agu_merge))
ABSTRACTS := $(foreach partition,$(PARTITIONS),$(addprefix $(ABSTRACT_DIR)/$(partition)/$(partition),.lef _SS.lib _FF.lib))

top_env = LEVEL=agu_top OUT_DIR=$(TOP_DIR) SDC_FILE=constraints/agu_top.sdc THREADS=$(TOP_THREADS) \
  ABSTRACT_DIR=$(ABSTRACT_DIR)
run_top = $(top_env) $(OPENROAD) $(1) > $(TOP_DIR)/$(2).log 2>&1 || { tail -30 $(TOP_DIR)/$(2).log; exit 1; }
run_back = for file in $(VIEW_MODELS); do test -f $$file || { echo "$$file is missing, so the top has no partition views"; exit 1; }; done; \
  start=$$(date +%s); $(top_env) ABSTRACT_DIR=$(PARTITION_VIEWS) $(3) $(OPENROAD) $(1) > $(TOP_DIR)/$(2).log 2>&1 || { tail -30 $(TOP_DIR)/$(2).log; exit 1; }; \
  echo "$(2) of agu_top: $$(( $$(date +%s) - start )) s" | tee -a $(TOP_DIR)/runtimes.txt

.PHONY: top-synth top-floorplan top-global top-place top-views top-cts top-route-global top-route top-route-eco top-final
.PHONY: abstracts review review-dr2 review-dr8 review-dr9 review-dr10

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-global: $(TOP_DIR)/3_1_global.odb
top-place: $(TOP_DIR)/3_place.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-route-global: $(TOP_DIR)/5_1_route_global.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-route-eco: $(TOP_DIR)/5_3_route_eco.odb
top-final: $(TOP_DIR)/6_final.gds
abstracts: $(ABSTRACTS)
review: review-dr2 review-dr8 review-dr9 review-dr10

# STAMPS
# As for the partitions, each stamp holds the checksums of its sources and is
# rewritten only when they change. The abstracts follow the content of the
# partitions' placed databases. Those are built by the partitions' own
# targets, never from here.
abstract_sources = $(PLACED_$(1)) flow/abstract/lef.tcl flow/abstract/timing.tcl constraints/$(1).sdc $(SDC_SUPPORT)
TOP_SETUP := flow/agu_top/setup.tcl constraints/agu_top.sdc $(SDC_SUPPORT) $(FLOW_COMMON)

# From the clock tree on, the top reads the partitions' final views, linked
# into one folder from VIEWS_<partition>. Before the merge partition had
# final views, VIEWS_agu_merge=$(TOP_DIR)/merge_standin gave its placed
# abstract with a stand-in tree of 210 to 450 ps at SS (151 to 322 ps at
# FF), as in top_route_a. Another folder with both partitions can be given
# as PARTITION_VIEWS=DIR.
VIEWS_agu_lane ?= build/views/agu_lane
VIEWS_agu_merge ?= build/views/agu_merge
PARTITION_VIEWS ?= $(TOP_DIR)/views
STANDIN_TREE_SS := 210 450
STANDIN_TREE_FF := 151 322
STANDIN := $(addprefix $(TOP_DIR)/merge_standin/agu_merge,.lef _SS.lib _FF.lib)
VIEW_MODELS := $(foreach partition,$(PARTITIONS),$(addprefix $(PARTITION_VIEWS)/$(partition)/$(partition),_SS.lib _FF.lib))
VIEW_LAYOUTS := $(foreach partition,$(PARTITIONS),$(addprefix $(PARTITION_VIEWS)/$(partition)/$(partition),.lef .gds))
TOP_BACK := flow/agu_top/groups.tcl flow/agu_top/back_end.tcl flow/agu_top/clock.tcl $(TOP_SETUP) $(VIEW_MODELS)

# Only the top's own goals touch these stamps, so that a partition run,
# with its own thread count, leaves them alone.
TOP_GOALS := top-% abstracts review review-% $(TOP_DIR)/% $(ABSTRACT_DIR)/%
ifneq ($(filter $(TOP_GOALS),$(MAKECMDGOALS)),)
$(foreach partition,$(PARTITIONS),$(call update_stamp,abstract/$(partition),source,$(call abstract_sources,$(partition))))
$(call update_stamp,agu_top,synth,$(RTL_agu_top) flow/synth/synth.tcl flow/lib/kit.tcl flow/agu_top/setup.tcl)
$(call update_stamp,agu_top,floorplan,flow/agu_top/floorplan.tcl flow/agu_top/groups.tcl flow/agu_top/partition_m7.tcl flow/scan/swap.tcl $(TOP_SETUP),threads $(TOP_THREADS))
$(call update_stamp,agu_top,global,flow/agu_top/global_place.tcl flow/agu_top/stitch.tcl flow/agu_top/groups.tcl $(TOP_SETUP),threads $(TOP_THREADS))
$(call update_stamp,agu_top,repair,flow/agu_top/repair_design.tcl flow/agu_top/groups.tcl $(TOP_SETUP),threads $(TOP_THREADS))
$(call update_stamp,agu_top,detail,flow/agu_top/detail_place.tcl flow/agu_top/groups.tcl $(TOP_SETUP),threads $(TOP_THREADS))
ifeq ($(origin PARTITION_VIEWS),file)
$(foreach partition,$(PARTITIONS),$(shell mkdir -p $(PARTITION_VIEWS) && ln -sfn $(abspath $(VIEWS_$(partition))) $(PARTITION_VIEWS)/$(partition)))
endif
$(call update_stamp,agu_top,clock,flow/agu_top/clock_tree.tcl flow/lib/clock_tree.tcl flow/lib/clock_fixes.tcl flow/lib/clock_taps.tcl $(TOP_BACK),threads $(TOP_THREADS))
$(call update_stamp,agu_top,route_global,flow/agu_top/global_route.tcl flow/agu_top/partition_m7.tcl flow/agu_top/view_obstructions.tcl flow/lib/global_route.tcl $(TOP_BACK),threads $(TOP_THREADS))
$(call update_stamp,agu_top,route,flow/lib/detail_route.tcl $(TOP_SETUP),threads $(TOP_ROUTE_THREADS))
$(call update_stamp,agu_top,route_eco,flow/lib/route_extract.tcl flow/agu_top/route_repair.tcl flow/lib/route_eco.tcl flow/lib/clock_fixes.tcl flow/lib/clock_taps.tcl $(TOP_BACK),threads $(TOP_THREADS) $(TOP_ROUTE_THREADS))
$(call update_stamp,agu_top,final,flow/lib/final.tcl $(TOP_SETUP) $(VIEW_MODELS),threads $(TOP_THREADS) from $(FINAL_SOURCE_agu_top))
$(call update_stamp,agu_top,gds,flow/lib/gds.sh $(VIEW_LAYOUTS))
endif

# ABSTRACTS
# Each partition's LEF and its SS and FF models come from its placed
# database, one corner a session.
define abstract_rules
$(ABSTRACT_DIR)/$(1)/$(1).lef: $(ABSTRACT_DIR)/$(1)/source.md5
	@test -f $(PLACED_$(1)) || { echo "$(PLACED_$(1)) is missing, so $(1) has no abstract"; exit 1; }
	@echo "abstract of $(1)"
	@PARTITION=$(1) PLACED_DB=$(PLACED_$(1)) OUT_DIR=$(ABSTRACT_DIR)/$(1) THREADS=$(TOP_THREADS) \
	  $(OPENROAD) flow/abstract/lef.tcl > $(ABSTRACT_DIR)/$(1)/lef.log 2>&1 || { tail -20 $(ABSTRACT_DIR)/$(1)/lef.log; exit 1; }

$(ABSTRACT_DIR)/$(1)/$(1)_%.lib: $(ABSTRACT_DIR)/$(1)/source.md5
	@test -f $(PLACED_$(1)) || { echo "$(PLACED_$(1)) is missing, so $(1) has no timing model"; exit 1; }
	@echo "$$* timing model of $(1)"
	@PARTITION=$(1) PLACED_DB=$(PLACED_$(1)) OUT_DIR=$(ABSTRACT_DIR)/$(1) CORNER=$$* THREADS=$(TOP_THREADS) \
	  $(OPENROAD) flow/abstract/timing.tcl > $(ABSTRACT_DIR)/$(1)/timing_$$*.log 2>&1 || { tail -20 $(ABSTRACT_DIR)/$(1)/timing_$$*.log; exit 1; }
endef
$(foreach partition,$(PARTITIONS),$(eval $(call abstract_rules,$(partition))))

# TOP STAGES
# The top reads the partitions' whole RTL for their port lists, so it is
# synthesized again whenever a partition changes. The netlist replaces the
# old one only when it differs, to spare the later stages.
$(TOP_DIR)/synth/done: $(TOP_DIR)/synth.md5
	@echo "synthesis of agu_top"
	@mkdir -p $(TOP_DIR)/synth
	@LEVEL=agu_top OUT_DIR=$(TOP_DIR)/synth RTL_FILES="$(RTL_agu_top)" \
	  $(YOSYS) -c flow/synth/synth.tcl > $(TOP_DIR)/synth.log 2>&1 || { tail -30 $(TOP_DIR)/synth.log; exit 1; }
	@cmp -s $(TOP_DIR)/synth/1_synth.v $(TOP_DIR)/1_synth.v || cp $(TOP_DIR)/synth/1_synth.v $(TOP_DIR)/1_synth.v
	@touch $@

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth/done ;

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.md5 $(TOP_DIR)/1_synth.v $(ABSTRACTS)
	@echo "floorplan of agu_top"
	@$(call run_top,flow/agu_top/floorplan.tcl,floorplan)
	@cat $(TOP_DIR)/2_floorplan.geometry

$(TOP_DIR)/3_1_global.odb: $(TOP_DIR)/global.md5 $(TOP_DIR)/2_floorplan.odb
	@echo "global placement of agu_top"
	@$(call run_top,flow/agu_top/global_place.tcl,global_place)

$(TOP_DIR)/3_2_repair.odb: $(TOP_DIR)/repair.md5 $(TOP_DIR)/3_1_global.odb
	@echo "design repair of agu_top"
	@$(call run_top,flow/agu_top/repair_design.tcl,repair_design)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/detail.md5 $(TOP_DIR)/3_2_repair.odb
	@echo "detailed placement and timing repair of agu_top"
	@$(call run_top,flow/agu_top/detail_place.tcl,detail_place)
	@cat $(TOP_DIR)/3_place.summary

# MERGE STAND-IN
# Build it with make top-views before the clock tree, so that the stamps of
# the later stages read it as it will stay.
top-views: $(STANDIN)
	@ls -l $(PARTITION_VIEWS)/

$(TOP_DIR)/merge_standin/agu_merge.lef: $(ABSTRACT_DIR)/agu_merge/agu_merge.lef
	@mkdir -p $(@D)
	cp $< $@

$(TOP_DIR)/merge_standin/agu_merge_%.lib: $(ABSTRACT_DIR)/agu_merge/agu_merge_%.lib flow/agu_top/standin_clock.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/agu_top/standin_clock.py $< $@ $(STANDIN_TREE_$*)

# EARLY VIEWS
# Before the partitions are routed, the top's clock tree and global route
# can be tried on views written from their clock-tree databases, one corner
# a session, with the tree propagated on wires estimated from the placement:
# make top-early-views, then make top-route-global
# PARTITION_VIEWS=$(TOP_DIR)/early_views. Such a run only previews the top;
# the stamps of its clock stage hold the views' content, so the final views
# take the top through its tree again.
EARLY_VIEWS := $(TOP_DIR)/early_views
EARLY_SOURCE_agu_lane ?= build/agu_lane/4_cts.odb
EARLY_SOURCE_agu_merge ?= build/agu_merge/4_cts.odb
.PHONY: top-early-views
top-early-views: $(foreach partition,$(PARTITIONS),$(addprefix $(EARLY_VIEWS)/$(partition)/$(partition),.lef _SS.lib _FF.lib))

define early_rules
$(EARLY_VIEWS)/$(1)/$(1).lef: $(EARLY_SOURCE_$(1))
	@mkdir -p $$(@D)
	@PARTITION=$(1) PLACED_DB=$(EARLY_SOURCE_$(1)) OUT_DIR=$$(@D) THREADS=$(TOP_THREADS) \
	  $(OPENROAD) flow/abstract/lef.tcl > $$(@D)/lef.log 2>&1 || { tail -20 $$(@D)/lef.log; exit 1; }

$(EARLY_VIEWS)/$(1)/$(1)_%.lib: $(EARLY_SOURCE_$(1))
	@mkdir -p $$(@D)
	@PARTITION=$(1) PLACED_DB=$(EARLY_SOURCE_$(1)) OUT_DIR=$$(@D) CORNER=$$* CLOCK_TREE=1 THREADS=$(TOP_THREADS) \
	  $(OPENROAD) flow/abstract/timing.tcl > $$(@D)/timing_$$*.log 2>&1 || { tail -20 $$(@D)/timing_$$*.log; exit 1; }
endef
$(foreach partition,$(PARTITIONS),$(eval $(call early_rules,$(partition))))

# CLOCK TREE, ROUTE, FILL AND GDS
# The generic stages run through the top's own wrappers. The GDS takes in
# the partitions' GDS from their final views.
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/clock.md5 $(TOP_DIR)/3_place.odb
	@echo "clock tree of agu_top"
	@$(call run_back,flow/agu_top/clock_tree.tcl,clock_tree)
	@cat $(TOP_DIR)/4_cts.summary

$(TOP_DIR)/5_1_route_global.odb: $(TOP_DIR)/route_global.md5 $(TOP_DIR)/4_cts.odb
	@echo "global route of agu_top"
	@$(call run_back,flow/agu_top/global_route.tcl,global_route)
	@cat $(TOP_DIR)/5_1_route_global.summary

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/route.md5 $(TOP_DIR)/5_1_route_global.odb
	@echo "detailed route of agu_top"
	@$(call run_back,flow/lib/detail_route.tcl,detail_route,THREADS=$(TOP_ROUTE_THREADS))
	@grep -h 'Total number of violations\|DRVs' $(TOP_DIR)/detail_route.log | tail -3

# The routed repair, as in the partitions: clock leaves split on extracted
# wires, design, setup and hold repair, and the changed nets routed again.
$(TOP_DIR)/5_2_route.spef: $(TOP_DIR)/route_eco.md5 $(TOP_DIR)/5_2_route.odb
	@echo "extraction of the routed agu_top"
	@$(call run_back,flow/lib/route_extract.tcl,route_extract)

$(TOP_DIR)/5_3_route_eco.odb: $(TOP_DIR)/route_eco.md5 $(TOP_DIR)/5_2_route.odb $(TOP_DIR)/5_2_route.spef
	@echo "repair of the routed agu_top"
	@$(call run_back,flow/agu_top/route_repair.tcl,route_eco,THREADS=$(TOP_ROUTE_THREADS))
	@grep -h 'Register means\|clock leaves split\|instances new\|nets routed again\|Total number of violations' $(TOP_DIR)/route_eco.log | tail -6

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/final.md5 $(TOP_DIR)/$(FINAL_SOURCE_agu_top).odb
	@echo "fill and extraction of agu_top from $(FINAL_SOURCE_agu_top)"
	@$(call run_back,flow/lib/final.tcl,final,ROUTE_STAGE=$(FINAL_SOURCE_agu_top))
	@cat $(TOP_DIR)/6_final.summary

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/gds.md5 $(TOP_DIR)/6_final.odb
	@echo "GDS of agu_top"
	@for file in $(VIEW_LAYOUTS); do test -f $$file || { echo "$$file is missing, so the top's GDS would lack a partition"; exit 1; }; done
	@PARTITION_LEFS="$(filter %.lef,$(VIEW_LAYOUTS))" bash flow/lib/gds.sh agu_top $(TOP_DIR) $(filter %.gds,$(VIEW_LAYOUTS)) \
	  > $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }

# DESIGN REVIEW RUNS
# The review routes are held to ten rip-up rounds. Fifty took three minutes
# a round on the merge strip without converging.
REVIEW_ROUNDS := 10

# DR2: wires across three cuts of the band, then a global route of the top
# with the partition abstracts.
review-dr2: $(TOP_DIR)/3_place.odb
	@mkdir -p $(REVIEW_DIR)/dr2
	DB=$(TOP_DIR)/3_place.odb REPORT=$(REVIEW_DIR)/dr2/cut_count.rpt \
	  $(OPENROAD) scripts/cut_count.tcl > $(REVIEW_DIR)/dr2/cut_count.log 2>&1 || { tail -20 $(REVIEW_DIR)/dr2/cut_count.log; exit 1; }
	$(top_env) REVIEW=dr2 DB=$(TOP_DIR)/3_place.odb OUT_DIR=$(REVIEW_DIR)/dr2 ROUTE_ITERATIONS=$(REVIEW_ROUNDS) \
	  $(OPENROAD) flow/agu_top/review_route.tcl > $(REVIEW_DIR)/dr2/route.log 2>&1 || { tail -20 $(REVIEW_DIR)/dr2/route.log; exit 1; }
	@cat $(REVIEW_DIR)/dr2/cut_count.rpt $(REVIEW_DIR)/dr2/overflow.rpt

# DR8 and DR9: the placed merge partition at its planned outline, routed
# globally in a copy of its own, and its utilization.
review-dr8:
	@mkdir -p $(REVIEW_DIR)/dr8
	LEVEL=agu_merge SDC_FILE=constraints/agu_merge.sdc THREADS=$(TOP_THREADS) REVIEW=dr8 DB=$(PLACED_agu_merge) ROUTE_ITERATIONS=$(REVIEW_ROUNDS) \
	  OUT_DIR=$(REVIEW_DIR)/dr8 $(OPENROAD) flow/agu_top/review_route.tcl > $(REVIEW_DIR)/dr8/route.log 2>&1 || { tail -20 $(REVIEW_DIR)/dr8/route.log; exit 1; }
	@cat $(REVIEW_DIR)/dr8/overflow.rpt

review-dr9:
	@mkdir -p $(REVIEW_DIR)/dr9
	LEVEL=agu_merge SDC_FILE=constraints/agu_merge.sdc THREADS=$(TOP_THREADS) DB=$(PLACED_agu_merge) \
	  OUT_DIR=$(REVIEW_DIR)/dr9 $(OPENROAD) flow/agu_top/review_density.tcl > $(REVIEW_DIR)/dr9/density.log 2>&1 || { tail -20 $(REVIEW_DIR)/dr9/density.log; exit 1; }
	@cat $(REVIEW_DIR)/dr9/density.rpt

# DR10: density of the top at floorplan and after placement, and the east
# corner's cell area.
review-dr10: $(TOP_DIR)/3_1_global.odb $(TOP_DIR)/3_place.odb
	@mkdir -p $(REVIEW_DIR)/dr10
	for stage in 3_1_global 3_place; do \
	  $(top_env) DB=$(TOP_DIR)/$$stage.odb OUT_DIR=$(REVIEW_DIR)/dr10/$$stage \
	    $(OPENROAD) flow/agu_top/review_density.tcl > $(REVIEW_DIR)/dr10/$$stage.log 2>&1 || { tail -20 $(REVIEW_DIR)/dr10/$$stage.log; exit 1; }; \
	  $(PYTHON_EXE) scripts/density_picture.py $(REVIEW_DIR)/dr10/$$stage/density.csv $(REVIEW_DIR)/dr10/$$stage/density.png || exit 1; \
	done
	@cat $(REVIEW_DIR)/dr10/3_place/density.rpt
