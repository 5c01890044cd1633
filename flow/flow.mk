DESIGN := murrelet_rse
FLOW_DIR := build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_THREADS := 8
# detailed routing's memory grows with its threads (31 GB at 8 in run 6, 40 GB
# at 10 in run 9, both with glibc's allocator, before the first pass ended);
# at 12 threads run 24 reached 49.0 GB in its first pass and was killed for
# want of memory on a 47 GB machine without swap, so the default is at most 10
ROUTE_THREADS := $(shell echo $$(( $(FLOW_THREADS) < 10 ? $(FLOW_THREADS) : 10 )))
# the routing stages run with jemalloc where it is installed (package libjemalloc2),
# whose arenas hold less freed memory than glibc's per-thread ones
JEMALLOC := $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2))
# modes whose timing the ECO stage repairs on the routed database, in turn;
# shift repairs hold only, which run 12 missed by 0.09 ps after a gen4 ECO.
# With none (ECO_MODES=), nothing is repaired with new cells, so nothing is
# routed again: the route stage's wires go straight to the threshold voltage
# swaps, which saves the second detailed route (about 3.5 h at 12 threads on
# the machine of runs 23 and 24) and leaves hold and the larger setup misses
# to those swaps.
ECO_MODES := gen4 shift

OPENROAD_RUN := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
OPENROAD_RUN_ROUTE := $(if $(JEMALLOC),env LD_PRELOAD=$(JEMALLOC) )openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_init -no_splash
PYTHON_EXE ?= python3
STAGE_TIME := /usr/bin/time -f "%e s, %M kB" -o

FLOW_ENV := PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(FLOW_DIR)/lib FLOW_THREADS=$(FLOW_THREADS)

# run-time copies of the slow-corner views, uncompressed for yosys and abc
FLOW_KIT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FLOW_MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeram7_256x32 fakeram7_128x64,\
  $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Each stage runs again when the content of one of its inputs changes: a
# stage's .inputs file holds their hashes and is rewritten only on a change.
define flow_inputs
$(FLOW_DIR)/$(1).inputs: $(2) flow-force
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

FLOW_COMMON := flow/settings.tcl flow/common.tcl
MODE_SDC := constraints/function.sdc constraints/gen4.sdc constraints/gen3.sdc constraints/shift.sdc
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/synth.tcl $(FLOW_COMMON) $(FLOW_KIT_LIBS) $(FLOW_MACRO_LIBS)
FLOORPLAN_INPUTS := $(FLOW_DIR)/synth/$(DESIGN).v flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON)
GRID_INPUTS := $(FLOW_DIR)/floorplan/$(DESIGN).odb flow/grid.tcl $(FLOW_COMMON)
SCAN_INPUTS := $(FLOW_DIR)/grid/$(DESIGN).odb flow/scan.tcl $(FLOW_COMMON)
PLACE_INPUTS := $(FLOW_DIR)/scan/$(DESIGN).odb flow/place.tcl flow/pins.tcl flow/timing.tcl flow/image.py $(FLOW_COMMON) $(MODE_SDC)
TREE_INPUTS := $(FLOW_DIR)/place/$(DESIGN).odb flow/cts.tcl $(FLOW_COMMON) constraints/tree.sdc
STITCH_INPUTS := $(FLOW_DIR)/cts/tree/$(DESIGN).odb flow/stitch.tcl $(FLOW_COMMON)
REPAIR_GEN4_INPUTS := $(FLOW_DIR)/stitch/$(DESIGN).odb flow/repair.tcl $(FLOW_COMMON) $(MODE_SDC)
REPAIR_SHIFT_INPUTS := $(FLOW_DIR)/cts/gen4/$(DESIGN).odb flow/repair.tcl $(FLOW_COMMON) $(MODE_SDC)
CTS_INPUTS := $(FLOW_DIR)/cts/shift/$(DESIGN).odb flow/repair.tcl $(FLOW_COMMON) $(MODE_SDC)
GRT_INPUTS := $(FLOW_DIR)/cts/$(DESIGN).odb flow/global_route.tcl flow/report.tcl $(FLOW_COMMON) $(MODE_SDC)
ROUTE_INPUTS := $(FLOW_DIR)/grt/$(DESIGN).odb flow/detail_route.tcl $(FLOW_COMMON)
FILL_INPUTS := $(FLOW_DIR)/route/$(DESIGN)_unfilled.odb flow/fill.tcl $(FLOW_COMMON)
ECO_INPUTS := $(FLOW_DIR)/route/$(DESIGN).odb flow/eco.tcl flow/eco_clock_leaves.tcl flow/eco_extract.tcl flow/spef_drop.py \
  flow/eco_route.tcl flow/detail_route.tcl flow/fill.tcl flow/eco_vt.tcl flow/eco_vt_apply.tcl $(FLOW_COMMON) $(MODE_SDC) $(FLOW_DIR)/eco_modes.txt
ECO_SWAP_INPUTS := $(FLOW_DIR)/eco/$(DESIGN).odb $(FLOW_DIR)/eco/route/routed.spef flow/eco_swap.tcl \
  flow/eco_swap_scene.tcl flow/eco_vt_apply.tcl $(FLOW_COMMON) $(MODE_SDC)
FINAL_INPUTS := $(FLOW_DIR)/eco_swap/$(DESIGN).odb flow/final.tcl flow/report.tcl $(FLOW_COMMON) $(MODE_SDC)

$(eval $(call flow_inputs,synth,$(SYNTH_INPUTS)))
$(eval $(call flow_inputs,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call flow_inputs,grid,$(GRID_INPUTS)))
$(eval $(call flow_inputs,scan,$(SCAN_INPUTS)))
$(eval $(call flow_inputs,place,$(PLACE_INPUTS)))
$(eval $(call flow_inputs,stitch,$(STITCH_INPUTS)))
$(eval $(call flow_inputs,tree,$(TREE_INPUTS)))
$(eval $(call flow_inputs,repair_gen4,$(REPAIR_GEN4_INPUTS)))
$(eval $(call flow_inputs,repair_shift,$(REPAIR_SHIFT_INPUTS)))
$(eval $(call flow_inputs,cts,$(CTS_INPUTS)))
$(eval $(call flow_inputs,grt,$(GRT_INPUTS)))
$(eval $(call flow_inputs,route,$(ROUTE_INPUTS)))
$(eval $(call flow_inputs,fill,$(FILL_INPUTS)))
$(eval $(call flow_inputs,eco,$(ECO_INPUTS)))
$(FLOW_DIR)/eco_modes.txt: flow-force
	@mkdir -p $(@D)
	@echo "$(ECO_MODES)" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(eval $(call flow_inputs,eco_swap,$(ECO_SWAP_INPUTS)))
$(eval $(call flow_inputs,final,$(FINAL_INPUTS)))

.PHONY: synth floorplan grid scan place stitch cts grt route eco eco_swap final views congestion check_floorplan check_floorplan_bad check_constraints_bad check_congestion flow-force
flow-force:

synth: $(FLOW_DIR)/synth/$(DESIGN).v
floorplan: $(FLOW_DIR)/floorplan/$(DESIGN).odb
grid: $(FLOW_DIR)/grid/$(DESIGN).odb
scan: $(FLOW_DIR)/scan/$(DESIGN).odb
place: $(FLOW_DIR)/place/$(DESIGN).odb
stitch: $(FLOW_DIR)/stitch/$(DESIGN).odb
cts: $(FLOW_DIR)/cts/$(DESIGN).odb
grt: $(FLOW_DIR)/grt/$(DESIGN).odb
route: $(FLOW_DIR)/route/$(DESIGN).odb
eco: $(FLOW_DIR)/eco/$(DESIGN).odb
eco_swap: $(FLOW_DIR)/eco_swap/$(DESIGN).odb
final: $(FLOW_DIR)/final/$(DESIGN).gds

$(FLOW_DIR)/lib/copied: $(FLOW_KIT_LIBS) $(FLOW_MACRO_LIBS)
	@mkdir -p $(@D)
	@for lib in $^; do \
	  case $$lib in \
	    *.gz) zcat $$lib > $(@D)/$$(basename $$lib .gz) ;; \
	    *) cp $$lib $(@D)/ ;; \
	  esac; \
	done
	@touch $@

$(FLOW_DIR)/synth/$(DESIGN).v: $(FLOW_DIR)/synth.inputs $(FLOW_DIR)/lib/copied
	@mkdir -p $(@D)
	$(FLOW_ENV) OUT_DIR=$(@D) $(STAGE_TIME) $(@D)/time.txt yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	@tail -1 $(@D)/synth.log; cat $(@D)/time.txt

$(FLOW_DIR)/floorplan/$(DESIGN).odb: $(FLOW_DIR)/floorplan.inputs $(FLOW_DIR)/lib/copied
	@mkdir -p $(@D)
	$(FLOW_ENV) OUT_DIR=$(@D) NETLIST=$(FLOW_DIR)/synth/$(DESIGN).v \
	  $(STAGE_TIME) $(@D)/time.txt $(OPENROAD_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -40 $(@D)/floorplan.log; exit 1; }
	@cat $(@D)/size.txt $(@D)/time.txt

$(FLOW_DIR)/grid/$(DESIGN).odb: $(FLOW_DIR)/grid.inputs $(FLOW_DIR)/lib/copied
	@mkdir -p $(@D)
	$(FLOW_ENV) OUT_DIR=$(@D) INPUT_DB=$(FLOW_DIR)/floorplan/$(DESIGN).odb \
	  $(STAGE_TIME) $(@D)/time.txt $(OPENROAD_RUN) flow/grid.tcl > $(@D)/grid.log 2>&1 \
	  || { tail -40 $(@D)/grid.log; exit 1; }
	@cat $(@D)/time.txt

$(FLOW_DIR)/scan/$(DESIGN).odb: $(FLOW_DIR)/scan.inputs $(FLOW_DIR)/lib/copied
	@mkdir -p $(@D)
	$(FLOW_ENV) OUT_DIR=$(@D) INPUT_DB=$(FLOW_DIR)/grid/$(DESIGN).odb \
	  $(STAGE_TIME) $(@D)/time.txt $(OPENROAD_RUN) flow/scan.tcl > $(@D)/scan.log 2>&1 \
	  || { tail -40 $(@D)/scan.log; exit 1; }
	@grep "^swapped" $(@D)/scan.log; cat $(@D)/time.txt

$(FLOW_DIR)/place/$(DESIGN).odb: $(FLOW_DIR)/place.inputs $(FLOW_DIR)/lib/copied
	@mkdir -p $(@D)
	$(FLOW_ENV) OUT_DIR=$(@D) INPUT_DB=$(FLOW_DIR)/scan/$(DESIGN).odb \
	  $(STAGE_TIME) $(@D)/time.txt $(OPENROAD_RUN) flow/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -40 $(@D)/place.log; rm -f $@; exit 1; }
	$(FLOW_ENV) OUT_DIR=$(@D) INPUT_DB=$@ MODE=gen3 $(OPENROAD_RUN) flow/timing.tcl > $(@D)/timing_gen3.log 2>&1 \
	  || { tail -40 $(@D)/timing_gen3.log; rm -f $@; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/image.py $(@D)/$(DESIGN).def $(FLOW_DIR)/$(DESIGN)_placed.png \
	  > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; rm -f $@; exit 1; }
	@cat $(@D)/wns_gen4.rpt $(@D)/wns_gen3.rpt $(@D)/time.txt

# timing of one stage's database in each mode, both corners
define flow_reports
	for mode in gen4 gen3 shift; do \
	  $(FLOW_ENV) OUT_DIR=$(1) INPUT_DB=$(1)/$(DESIGN).odb MODE=$$mode PARASITICS=$(2) \
	    $(OPENROAD_RUN) flow/report.tcl > $(1)/report_$$mode.log 2>&1 \
	    || { tail -20 $(1)/report_$$mode.log; exit 1; }; \
	  cat $(1)/wns_$$mode.rpt; \
	done
endef

$(FLOW_DIR)/stitch/$(DESIGN).odb: $(FLOW_DIR)/stitch.inputs $(FLOW_DIR)/lib/copied
	@mkdir -p $(@D)
	$(FLOW_ENV) OUT_DIR=$(@D) INPUT_DB=$(FLOW_DIR)/cts/tree/$(DESIGN).odb \
	  $(STAGE_TIME) $(@D)/time.txt $(OPENROAD_RUN) flow/stitch.tcl > $(@D)/stitch.log 2>&1 \
	  || { tail -40 $(@D)/stitch.log; rm -f $@; exit 1; }
	@cat $(@D)/chains.txt $(@D)/time.txt

define flow_repair
	@mkdir -p $(@D)
	$(FLOW_ENV) OUT_DIR=$(@D) INPUT_DB=$(2) MODE=$(1) PARASITICS=placement \
	  $(STAGE_TIME) $(@D)/time_$(1).txt $(OPENROAD_RUN) flow/repair.tcl > $(@D)/repair_$(1).log 2>&1 \
	  || { tail -40 $(@D)/repair_$(1).log; rm -f $@; exit 1; }
	@cat $(@D)/time_$(1).txt
endef

# the tree on the placed design; the chains are stitched along its leaves (the
# stitch stage above), then repairs: setup and hold in gen4, hold in shift,
# setup and hold in gen3
$(FLOW_DIR)/cts/tree/$(DESIGN).odb: $(FLOW_DIR)/tree.inputs $(FLOW_DIR)/lib/copied
	@mkdir -p $(@D)
	$(FLOW_ENV) OUT_DIR=$(@D) INPUT_DB=$(FLOW_DIR)/place/$(DESIGN).odb \
	  $(STAGE_TIME) $(@D)/time.txt $(OPENROAD_RUN) flow/cts.tcl > $(@D)/cts.log 2>&1 \
	  || { tail -40 $(@D)/cts.log; rm -f $@; exit 1; }
	@cat $(@D)/time.txt

$(FLOW_DIR)/cts/gen4/$(DESIGN).odb: $(FLOW_DIR)/repair_gen4.inputs $(FLOW_DIR)/lib/copied
	$(call flow_repair,gen4,$(FLOW_DIR)/stitch/$(DESIGN).odb)

$(FLOW_DIR)/cts/shift/$(DESIGN).odb: $(FLOW_DIR)/repair_shift.inputs $(FLOW_DIR)/lib/copied
	$(call flow_repair,shift,$(FLOW_DIR)/cts/gen4/$(DESIGN).odb)

$(FLOW_DIR)/cts/$(DESIGN).odb: $(FLOW_DIR)/cts.inputs $(FLOW_DIR)/lib/copied
	$(call flow_repair,gen3,$(FLOW_DIR)/cts/shift/$(DESIGN).odb)

$(FLOW_DIR)/grt/$(DESIGN).odb: $(FLOW_DIR)/grt.inputs $(FLOW_DIR)/lib/copied
	@mkdir -p $(@D)
	$(FLOW_ENV) OUT_DIR=$(@D) INPUT_DB=$(FLOW_DIR)/cts/$(DESIGN).odb \
	  $(STAGE_TIME) $(@D)/time.txt $(OPENROAD_RUN) flow/global_route.tcl > $(@D)/global_route.log 2>&1 \
	  || { tail -40 $(@D)/global_route.log; rm -f $@; exit 1; }
	$(call flow_reports,$(@D),global_routing) || { rm -f $@; exit 1; }
	@grep -A12 "Final congestion report" $(@D)/global_route.log | tail -12; cat $(@D)/time.txt

$(FLOW_DIR)/route/$(DESIGN)_unfilled.odb: $(FLOW_DIR)/route.inputs $(FLOW_DIR)/lib/copied
	@mkdir -p $(@D)
	$(FLOW_ENV) FLOW_THREADS=$(ROUTE_THREADS) OUT_DIR=$(@D) INPUT_DB=$(FLOW_DIR)/grt/$(DESIGN).odb \
	  $(STAGE_TIME) $(@D)/time.txt $(OPENROAD_RUN_ROUTE) flow/detail_route.tcl > $(@D)/detail_route.log 2>&1 \
	  || { tail -40 $(@D)/detail_route.log; rm -f $@; exit 1; }
	@grep "Total number of violations\|violations" $(@D)/detail_route.log | tail -3; cat $(@D)/time.txt

# the fillers, a stage of their own, so that a change to them keeps the routes
$(FLOW_DIR)/route/$(DESIGN).odb: $(FLOW_DIR)/fill.inputs $(FLOW_DIR)/lib/copied
	$(FLOW_ENV) OUT_DIR=$(@D) INPUT_DB=$(FLOW_DIR)/route/$(DESIGN)_unfilled.odb \
	  $(STAGE_TIME) $(@D)/time_fill.txt $(OPENROAD_RUN) flow/fill.tcl > $(@D)/fill.log 2>&1 \
	  || { tail -40 $(@D)/fill.log; rm -f $@; exit 1; }
	@cat $(@D)/time_fill.txt

# the ECO: each mode of ECO_MODES in turn repairs the timing of the database
# before it, on the routed database's parasitics less the nets that an earlier
# mode changed; then every signal net is routed again, global route in
# eco_route.tcl and detailed route with the route stage's script, and gen4
# setup on the new routes' extracted parasitics is repaired by threshold
# voltage swaps that keep every wire (chosen in eco_vt.tcl, made on the routed
# database in eco_vt_apply.tcl)
$(FLOW_DIR)/eco/$(DESIGN).odb: $(FLOW_DIR)/eco.inputs $(FLOW_DIR)/lib/copied
	@mkdir -p $(@D)
	@input=$(FLOW_DIR)/route/$(DESIGN).odb; \
	$(FLOW_ENV) INPUT_DB=$$input SPEF=$(@D)/routed.spef \
	  $(OPENROAD_RUN) flow/eco_extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -40 $(@D)/extract.log; rm -f $@; exit 1; }; \
	touched=""; \
	for mode in $(ECO_MODES); do \
	  mkdir -p $(@D)/$$mode; \
	  echo "eco $$mode"; \
	  python3 flow/spef_drop.py $(@D)/routed.spef $(@D)/$$mode/routed.spef $$touched \
	    || { rm -f $@; exit 1; }; \
	  $(FLOW_ENV) OUT_DIR=$(@D)/$$mode INPUT_DB=$$input MODE=$$mode SPEF=$(@D)/$$mode/routed.spef \
	    $(STAGE_TIME) $(@D)/$$mode/time.txt $(OPENROAD_RUN) flow/eco.tcl > $(@D)/$$mode/eco.log 2>&1 \
	    || { tail -40 $(@D)/$$mode/eco.log; rm -f $@; exit 1; }; \
	  cat $(@D)/$$mode/eco_$$mode.txt $(@D)/$$mode/slack_$$mode.rpt $(@D)/$$mode/time.txt; \
	  touched="$$touched $(@D)/$$mode/touched_$$mode.txt"; \
	  input=$(@D)/$$mode/$(DESIGN).odb; \
	done; \
	mkdir -p $(@D)/route; \
	if [ -z "$(strip $(ECO_MODES))" ]; then \
	  echo "eco: no mode repairs, so the route stage's database and wires are kept"; \
	  cp $$input $(@D)/route/$(DESIGN).odb && cp $(@D)/routed.spef $(@D)/route/routed.spef \
	    || { rm -f $@; exit 1; }; \
	else \
	$(FLOW_ENV) OUT_DIR=$(@D)/route INPUT_DB=$$input \
	  $(STAGE_TIME) $(@D)/route/time_grt.txt $(OPENROAD_RUN) flow/eco_route.tcl > $(@D)/route/global_route.log 2>&1 \
	  || { tail -40 $(@D)/route/global_route.log; rm -f $@; exit 1; }; \
	grep -A12 "Final congestion report" $(@D)/route/global_route.log | tail -12; cat $(@D)/route/time_grt.txt; \
	$(FLOW_ENV) FLOW_THREADS=$(ROUTE_THREADS) OUT_DIR=$(@D)/route INPUT_DB=$(@D)/route/$(DESIGN)_grt.odb \
	  $(STAGE_TIME) $(@D)/route/time.txt $(OPENROAD_RUN_ROUTE) flow/detail_route.tcl > $(@D)/route/detail_route.log 2>&1 \
	  || { tail -40 $(@D)/route/detail_route.log; rm -f $@; exit 1; }; \
	grep "Number of violations" $(@D)/route/detail_route.log | tail -3; cat $(@D)/route/time.txt; \
	$(FLOW_ENV) OUT_DIR=$(@D)/route INPUT_DB=$(@D)/route/$(DESIGN)_unfilled.odb \
	  $(OPENROAD_RUN) flow/fill.tcl > $(@D)/route/fill.log 2>&1 \
	  || { tail -40 $(@D)/route/fill.log; rm -f $@; exit 1; }; \
	$(FLOW_ENV) INPUT_DB=$(@D)/route/$(DESIGN).odb SPEF=$(@D)/route/routed.spef \
	  $(OPENROAD_RUN) flow/eco_extract.tcl > $(@D)/route/extract.log 2>&1 \
	  || { tail -40 $(@D)/route/extract.log; rm -f $@; exit 1; }; \
	fi; \
	mkdir -p $(@D)/vt; \
	$(FLOW_ENV) OUT_DIR=$(@D)/vt INPUT_DB=$(@D)/route/$(DESIGN).odb SPEF=$(@D)/route/routed.spef \
	  $(STAGE_TIME) $(@D)/vt/time.txt $(OPENROAD_RUN) flow/eco_vt.tcl > $(@D)/vt/eco_vt.log 2>&1 \
	  || { tail -40 $(@D)/vt/eco_vt.log; rm -f $@; exit 1; }; \
	$(FLOW_ENV) OUT_DIR=$(@D)/vt INPUT_DB=$(@D)/route/$(DESIGN).odb SWAPS=$(@D)/vt/swaps.txt \
	  $(OPENROAD_RUN) flow/eco_vt_apply.tcl > $(@D)/vt/apply.log 2>&1 \
	  || { tail -40 $(@D)/vt/apply.log; rm -f $@; exit 1; }; \
	cat $(@D)/vt/eco_vt.txt $(@D)/vt/time.txt; \
	cp $(@D)/vt/$(DESIGN).odb $@.partial && mv $@.partial $@

# the slow and fast views for the repair on the final wires; the SEQ views
# lose the condition on the clock arc of the ICG cells, as eco_swap_scene.tcl
# explains
CORNER_LIB_DIR := $(FLOW_DIR)/lib/corners
CORNER_KIT_LIBS := $(foreach corner,SS FF,$(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(CORNER_LIB_DIR)/copied: $(CORNER_KIT_LIBS)
	@mkdir -p $(@D)
	@for lib in $^; do \
	  case $$lib in \
	    *.gz) zcat $$lib > $(@D)/$$(basename $$lib .gz) ;; \
	    *) awk '/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/ { sub(/when.*/, "") } \
	         { print; previous = $$0 }' $$lib > $(@D)/$$(basename $$lib); \
	       if cmp -s $$lib $(@D)/$$(basename $$lib); then echo "no ICG clock arc condition in $$lib"; exit 1; fi ;; \
	  esac; \
	done
	@touch $@

# The repair on the final wires: hold and slew after the ECO's second route,
# by threshold voltage swaps chosen in eco_swap.tcl against every mode at SS
# and FF (six sessions of eco_swap_scene.tcl at once, one thread each) and
# made on the routed database by eco_vt_apply.tcl. The swaps keep every wire,
# so the routed database's parasitics serve unchanged.
# the ECO stage writes its routed SPEF beside its database
$(FLOW_DIR)/eco/route/routed.spef: $(FLOW_DIR)/eco/$(DESIGN).odb
	@test -f $@ || { echo "missing $@"; exit 1; }

$(FLOW_DIR)/eco_swap/$(DESIGN).odb: $(FLOW_DIR)/eco_swap.inputs $(FLOW_DIR)/lib/copied $(CORNER_LIB_DIR)/copied
	@mkdir -p $(@D)
	$(FLOW_ENV) OUT_DIR=$(@D) INPUT_DB=$(FLOW_DIR)/eco/$(DESIGN).odb SPEF=$(FLOW_DIR)/eco/route/routed.spef \
	  CORNER_LIB_DIR=$(CORNER_LIB_DIR) $(STAGE_TIME) $(@D)/time.txt $(OPENROAD_RUN) flow/eco_swap.tcl > $(@D)/eco_swap.log 2>&1 \
	  || { tail -40 $(@D)/eco_swap.log; rm -f $@; exit 1; }
	$(FLOW_ENV) OUT_DIR=$(@D) INPUT_DB=$(FLOW_DIR)/eco/$(DESIGN).odb SWAPS=$(@D)/swaps.txt SUMMARY=$(@D)/eco_swap.txt \
	  $(OPENROAD_RUN) flow/eco_vt_apply.tcl > $(@D)/apply.log 2>&1 \
	  || { tail -40 $(@D)/apply.log; rm -f $@; exit 1; }
	@cat $(@D)/eco_swap.txt $(@D)/unfixed.txt $(@D)/time.txt

KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeram7_256x32 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The fakeram macros have no layout, so their cells stay empty in the GDS.
$(FLOW_DIR)/final/$(DESIGN).gds: $(FLOW_DIR)/final.inputs $(FLOW_DIR)/lib/copied
	@mkdir -p $(@D)
	$(FLOW_ENV) OUT_DIR=$(@D) INPUT_DB=$(FLOW_DIR)/eco_swap/$(DESIGN).odb \
	  $(STAGE_TIME) $(@D)/time.txt $(OPENROAD_RUN) flow/final.tcl > $(@D)/final.log 2>&1 \
	  || { tail -40 $(@D)/final.log; rm -f $@; exit 1; }
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(@D)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(@D)/klayout.lyt \
	  --lef-files $(@D)/klayout_tech.lef $(KIT_LEFS) --reference-dir $(@D) > $(@D)/gds.log 2>&1
	GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/$(DESIGN).def -rd in_files="$(KIT_GDS)" \
	  -rd seal_file="" -rd out_file=$(@D)/$(DESIGN).partial.gds -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	mv $(@D)/$(DESIGN).partial.gds $@
	$(call flow_reports,$(@D),$(@D)/$(DESIGN).spef) || { rm -f $@; exit 1; }

# Liberty and SDC of each mode at SS and FF, one session a corner, from the
# final stage's database and parasitics; FINAL_DIR may name another run's
# final folder, which then is not rebuilt
FINAL_DIR ?= $(FLOW_DIR)/final
VIEWS_DIR ?= $(FLOW_DIR)/views
VIEW_MODES := gen4 gen3 shift
VIEW_CORNERS := SS FF
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_INPUTS := $(FINAL_DIR)/$(DESIGN).gds flow/views.tcl $(FLOW_COMMON) $(MODE_SDC)
$(eval $(call flow_inputs,views,$(VIEW_INPUTS)))

views: $(VIEW_LIBS)

# the SDC as closed first, then the Liberty from its copy without port drivers
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FLOW_DIR)/views.inputs
	@mkdir -p $(@D)
	@rm -f $@
	for step in sdc liberty; do \
	  $(FLOW_ENV) OUT_DIR=$(@D) INPUT_DB=$(FINAL_DIR)/$(DESIGN).odb SPEF=$(FINAL_DIR)/$(DESIGN).spef \
	    MODE=$(word 1,$(subst _, ,$*)) CORNER=$(if $(filter %_SS,$*),slow,fast) STEP=$$step \
	    $(OPENROAD_RUN) flow/views.tcl > $(@D)/views_$*_$$step.log 2>&1 \
	    || { tail -20 $(@D)/views_$*_$$step.log; rm -f $@; exit 1; }; \
	  grep "^views:" $(@D)/views_$*_$$step.log; \
	done

# the hand-off folder: GDS, abstract LEF, netlist, SPEF of each extraction
# corner, the views above, each read back once by its consumer, and a manifest
# with the run and commit of the layout
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?=
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)
SIGNOFF_BUILD ?= build/signoff/$(DESIGN)
# readback sessions at once, of one thread and about 2.5 GB each
HANDOFF_JOBS ?= 2

.PHONY: handoff
handoff: views
	$(PYTHON_EXE) scripts/handoff.py --final $(FINAL_DIR) --views $(VIEWS_DIR) --out $(HANDOFF_DIR) \
	  --platform $(PLATFORM_DIR) --signoff $(SIGNOFF_BUILD) \
	  --run "$(HANDOFF_RUN)" --commit "$(HANDOFF_COMMIT)" --jobs $(HANDOFF_JOBS)

# global route of the placed design, for the congestion around the aligner
congestion: $(FLOW_DIR)/place/$(DESIGN).odb
	$(FLOW_ENV) OUT_DIR=$(FLOW_DIR)/place INPUT_DB=$< QT_QPA_PLATFORM=offscreen \
	  $(STAGE_TIME) $(FLOW_DIR)/place/congestion_time.txt $(OPENROAD_RUN) -gui flow/congestion.tcl \
	  > $(FLOW_DIR)/place/congestion.log 2>&1 || { tail -30 $(FLOW_DIR)/place/congestion.log; exit 1; }
	@cat $(FLOW_DIR)/place/aligner_congestion.rpt

FLOORPLAN_CHECK := $(OPENROAD_PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
  --platform $(PLATFORM_DIR) --spec doc/specification.rst

check_floorplan: $(FLOW_DIR)/place/$(DESIGN).odb
	$(FLOORPLAN_CHECK) --odb $< --size $(FLOW_DIR)/floorplan/size.txt \
	  --off-chain $(FLOW_DIR)/scan/off_chain.txt

# The bad floorplan must fail, and for each of the faults it was made with
# (its settings differ only in a planned size of three cells).
check_floorplan_bad:
	@mkdir -p $(FLOW_DIR)/tests
	@sed 's/^set planned_cells .*/set planned_cells 3/' flow/settings.tcl > $(FLOW_DIR)/tests/bad_settings.tcl
	@if $(FLOORPLAN_CHECK) --settings $(FLOW_DIR)/tests/bad_settings.tcl \
	  --def tests/cases/bad_floorplan.def --size tests/cases/bad_floorplan_size.txt \
	  --off-chain tests/cases/bad_floorplan_off_chain.txt --chains tests/cases/bad_floorplan_chains.txt \
	  > $(FLOW_DIR)/tests/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep "^check_floorplan:" $(FLOW_DIR)/tests/bad_floorplan.log
	@while read -r expected; do \
	  grep -qF "$$expected" $(FLOW_DIR)/tests/bad_floorplan.log \
	    || { echo "missing failure: $$expected"; exit 1; }; \
	done < tests/cases/bad_floorplan.expected
	@echo "check_floorplan failed the bad floorplan as expected"

# An SDC naming a pin that does not exist must stop the stage that reads it.
check_constraints_bad: $(FLOW_DIR)/scan/$(DESIGN).odb
	@mkdir -p $(FLOW_DIR)/tests
	@if $(FLOW_ENV) INPUT_DB=$< SDC=tests/cases/unmatched.sdc $(OPENROAD_RUN) tests/cases/read_constraints.tcl \
	  > $(FLOW_DIR)/tests/unmatched_sdc.log 2>&1; then \
	  echo "read_constraints passed an SDC with an unmatched name"; exit 1; \
	fi
	@grep -q "u_no_such_cell" $(FLOW_DIR)/tests/unmatched_sdc.log \
	  || { echo "read_constraints failed for another reason"; tail -5 $(FLOW_DIR)/tests/unmatched_sdc.log; exit 1; }
	@grep -m1 "constraints of" $(FLOW_DIR)/tests/unmatched_sdc.log
	@echo "read_constraints failed the unmatched SDC as expected"

# The global route stage's reading of a congestion report: each case of
# tests/cases/congestion_*.rpt with the verdict that it must get, and an empty
# report (no overflow)
CONGESTION_CASES := two_edges:accepted_2_1 nine_edges:congested_9_1 two_tracks:congested_2_2 unparsed:unparsed_1_0
check_congestion:
	@mkdir -p $(FLOW_DIR)/tests
	@: > $(FLOW_DIR)/tests/congestion_empty.rpt
	@for case in empty:accepted_0_0 $(CONGESTION_CASES); do \
	  name=$${case%%:*}; expected=$$(echo $${case#*:} | tr _ ' '); \
	  report=tests/cases/congestion_$$name.rpt; \
	  [ $$name = empty ] && report=$(FLOW_DIR)/tests/congestion_empty.rpt; \
	  got=$$($(FLOW_ENV) OUT_DIR=$(FLOW_DIR)/tests CONGESTION_REPORT=$$report \
	    openroad -no_init -no_splash -threads 1 -exit flow/global_route.tcl 2>&1 | sed -n 's/^verdict //p'); \
	  if [ "$$got" != "$$expected" ]; then echo "check_congestion: $$name gave '$$got', not '$$expected'"; exit 1; fi; \
	  echo "check_congestion: $$name: $$got"; \
	done
