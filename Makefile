SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

SIGNOFF ?= signoff
CONFIG := signoff/murrelet_rse.toml

include flow/flow.mk
include model/model.mk

.PHONY: lock bench ci signoff xcheck picture bumps check_layout check_chains

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

ci:
	bash scripts/ci.sh

# everything from a clean checkout: the flow to GDS and the views, the sign-off
# command (with --record) and the project's own checks on the final layout
signoff:
	bash scripts/signoff.sh

# the RTL, then the flow's synthesis netlist
xcheck:
	scripts/xcheck.sh
	scripts/xcheck.sh --netlist

# the README's picture, from the placed database
picture: build/flow/place/murrelet_rse.odb
	openroad -python -no_init -no_splash scripts/layout_picture.py $< runs/placed.png

# the supply feed points under the bumps, from the final database's grid
bumps: build/flow/final/murrelet_rse.gds
	openroad -python -no_init -no_splash scripts/bump_sources.py build/flow/final/murrelet_rse.odb signoff/bumps.toml

# the floorplan and scan targets, the chains and the SLVT share on the final layout
check_layout: build/flow/final/murrelet_rse.gds
	$(FLOORPLAN_CHECK) --odb build/flow/final/murrelet_rse.odb --size build/flow/floorplan/size.txt \
	  --off-chain build/flow/scan/off_chain.txt --chains build/flow/stitch/chains.txt

# the chains of the stitched design against the scan targets, in CI
check_chains: build/flow/stitch/murrelet_rse.odb
	$(FLOORPLAN_CHECK) --odb $< --size build/flow/floorplan/size.txt \
	  --off-chain build/flow/scan/off_chain.txt --chains build/flow/stitch/chains.txt

.PHONY: rate_pulse scan_shift

# NETLIST=build/flow/final/murrelet_rse.v runs the switch on gates
rate_pulse:
	python3 scripts/rate_pulse.py $(if $(NETLIST),--netlist $(NETLIST))

scan_shift:
	python3 scripts/scan_shift.py $(if $(NETLIST),--netlist $(NETLIST))

.PHONY: proof

# The aligner change of a surviving mutant (enable_b[32] stuck at 1) and a planted fault
# (enable_a[32] stuck at 1) are applied to copies in build/formal, and each copy must differ
# from rtl/rse_aligner.sv in its module name and the one line.
ALIGNER_LINE_B = enable_b\[p\] = 7'(p + 64) < a5_end_position;
ALIGNER_LINE_A = enable_a\[p\] = 7'(p) >= {1'b0, a5_offset} \&\& 7'(p) < a5_end_position;

build/formal/aligner_mutation.sv: rtl/rse_aligner.sv
	mkdir -p build/formal
	sed -e 's/^module rse_aligner (/module rse_aligner_mutant (/' \
	  -e "s/^\(      \)$(ALIGNER_LINE_B)/\1enable_b[p] = p == 32 || 7'(p + 64) < a5_end_position;/" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 2 || { echo "proof: the change did not apply to $<"; exit 1; }
	mv $@.new $@

build/formal/aligner_planted.sv: rtl/rse_aligner.sv
	mkdir -p build/formal
	sed -e 's/^module rse_aligner (/module rse_aligner_mutant (/' \
	  -e "s/^\(      \)$(ALIGNER_LINE_A)/\1enable_a[p] = p == 32 || 7'(p) >= {1'b0, a5_offset} \&\& 7'(p) < a5_end_position;/" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 2 || { echo "proof: the fault did not apply to $<"; exit 1; }
	mv $@.new $@

CONE_ALLOW = --allow 'a6_enable_b[32:32]' --allow 'u_open_lines\.entry_data\[[01]\][256:263]' \
  --allow 'u_open_lines\.queue_data\[[01]\][256:263]%512' --allow 'line_data[256:263]'

# the flush proof of the write FIFO and the aligner's byte 32, outside CI; the unassumed and
# planted tasks must fail, and so must the cone of enable_a[32]
proof: build/formal/aligner_mutation.sv build/formal/aligner_planted.sv
	cd formal && sby -f --prefix ../build/formal/write_fifo write_fifo.sby
	yosys -q -l build/formal/merge_cone.log -s formal/merge_cone.ys
	python3 formal/cone.py build/formal/merge_cone.json --start 'g_aligner.u_aligner.enable_b[32]' $(CONE_ALLOW)
	if python3 formal/cone.py build/formal/merge_cone.json --start 'g_aligner.u_aligner.enable_a[32]' \
	  $(CONE_ALLOW); then echo "proof: the cone check passed enable_a[32]"; exit 1; fi
	cd formal && sby -f --prefix ../build/formal/merge merge.sby

.PHONY: proof_writer

# the AXI writer against its version before the W skid, the AW spare entry and the B buffer, outside CI;
# the unflushed task must fail
proof_writer:
	mkdir -p build/formal
	cd formal && sby -f --prefix ../build/formal/axi_writer axi_writer.sby

# clock tree and port timing checks, on the database after the clock tree
TIMING_DB ?= $(FLOW_DIR)/cts/$(DESIGN).odb
TIMING_SPEF ?=
TIMING_CHECK = $(PYTHON_EXE) scripts/check_timing.py --database $(TIMING_DB) $(if $(TIMING_SPEF),--spef $(TIMING_SPEF))

.PHONY: check_clocks check_ports check_clocks_bad check_ports_bad

check_clocks:
	$(TIMING_CHECK) clocks --out build/checks

check_ports:
	$(TIMING_CHECK) ports --out build/checks

# Each bad case must fail, and for the faults it was made with.
check_clocks_bad:
	@mkdir -p build/checks/bad
	@if $(TIMING_CHECK) clocks --override tests/cases/late_clock_tree.tcl --only gen4:SS \
	  --out build/checks/bad > build/checks/bad/late_clock_tree.log 2>&1; then \
	  cat build/checks/bad/late_clock_tree.log; echo "check_clocks passed a late clock tree"; exit 1; \
	fi
	@cat build/checks/bad/late_clock_tree.log
	@while read -r expected; do \
	  grep -qF -- "$$expected" build/checks/bad/late_clock_tree.log \
	    || { echo "missing failure: $$expected"; exit 1; }; \
	done < tests/cases/late_clock_tree.expected
	@echo "check_clocks failed the late clock tree as expected"

check_ports_bad:
	@mkdir -p build/checks/bad
	@if $(TIMING_CHECK) ports --override tests/cases/heavy_port_load.tcl --only gen4:SS \
	  --out build/checks/bad > build/checks/bad/heavy_port_load.log 2>&1; then \
	  cat build/checks/bad/heavy_port_load.log; echo "check_ports passed a 3 pF port load"; exit 1; \
	fi
	@cat build/checks/bad/heavy_port_load.log
	@while read -r expected; do \
	  grep -qF -- "$$expected" build/checks/bad/heavy_port_load.log \
	    || { echo "missing failure: $$expected"; exit 1; }; \
	done < tests/cases/heavy_port_load.expected
	@echo "check_ports failed the heavy port load as expected"
