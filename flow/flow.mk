DESIGN := murrelet_rse
FLOW_DIR := build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_THREADS := 8

OPENROAD_RUN := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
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
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/synth.tcl $(FLOW_COMMON) $(FLOW_KIT_LIBS) $(FLOW_MACRO_LIBS)
FLOORPLAN_INPUTS := $(FLOW_DIR)/synth/$(DESIGN).v flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON)
GRID_INPUTS := $(FLOW_DIR)/floorplan/$(DESIGN).odb flow/grid.tcl $(FLOW_COMMON)
SCAN_INPUTS := $(FLOW_DIR)/grid/$(DESIGN).odb flow/scan.tcl $(FLOW_COMMON)
PLACE_INPUTS := $(FLOW_DIR)/scan/$(DESIGN).odb flow/place.tcl flow/pins.tcl flow/timing.tcl flow/image.py $(FLOW_COMMON) \
  $(wildcard constraints/*.sdc)

$(eval $(call flow_inputs,synth,$(SYNTH_INPUTS)))
$(eval $(call flow_inputs,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call flow_inputs,grid,$(GRID_INPUTS)))
$(eval $(call flow_inputs,scan,$(SCAN_INPUTS)))
$(eval $(call flow_inputs,place,$(PLACE_INPUTS)))

.PHONY: synth floorplan grid scan place congestion check_floorplan check_floorplan_bad check_constraints_bad flow-force
flow-force:

synth: $(FLOW_DIR)/synth/$(DESIGN).v
floorplan: $(FLOW_DIR)/floorplan/$(DESIGN).odb
grid: $(FLOW_DIR)/grid/$(DESIGN).odb
scan: $(FLOW_DIR)/scan/$(DESIGN).odb
place: $(FLOW_DIR)/place/$(DESIGN).odb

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

# global route of the placed design, for the congestion around the aligner
congestion: $(FLOW_DIR)/place/$(DESIGN).odb
	$(FLOW_ENV) OUT_DIR=$(FLOW_DIR)/place INPUT_DB=$< QT_QPA_PLATFORM=offscreen \
	  $(STAGE_TIME) $(FLOW_DIR)/place/congestion_time.txt $(OPENROAD_RUN) -gui flow/congestion.tcl \
	  > $(FLOW_DIR)/place/congestion.log 2>&1 || { tail -30 $(FLOW_DIR)/place/congestion.log; exit 1; }
	@cat $(FLOW_DIR)/place/aligner_congestion.rpt

FLOORPLAN_CHECK := $(OPENROAD_PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
  --platform $(PLATFORM_DIR)

check_floorplan: $(FLOW_DIR)/place/$(DESIGN).odb
	$(FLOORPLAN_CHECK) --odb $< --size $(FLOW_DIR)/floorplan/size.txt \
	  --off-chain $(FLOW_DIR)/scan/off_chain.txt

# The bad floorplan must fail, and for each of the faults it was made with.
check_floorplan_bad:
	@mkdir -p $(FLOW_DIR)/tests
	@if $(FLOORPLAN_CHECK) --def tests/cases/bad_floorplan.def --size tests/cases/bad_floorplan_size.txt \
	  --off-chain tests/cases/bad_floorplan_off_chain.txt > $(FLOW_DIR)/tests/bad_floorplan.log 2>&1; then \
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
