SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

SIGNOFF ?= signoff
CONFIG := signoff/murrelet_rse.toml

include flow/flow.mk
include model/model.mk

.PHONY: lock bench ci xcheck picture bumps check_layout

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

ci:
	bash scripts/ci.sh

xcheck:
	scripts/xcheck.sh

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

.PHONY: rate_pulse scan_shift

# NETLIST=build/flow/final/murrelet_rse.v runs the switch on gates
rate_pulse:
	python3 scripts/rate_pulse.py $(if $(NETLIST),--netlist $(NETLIST))

scan_shift:
	python3 scripts/scan_shift.py $(if $(NETLIST),--netlist $(NETLIST))

.PHONY: proof

# the flush proof of the write FIFO, outside CI; the unassumed task must fail
proof:
	mkdir -p build/formal
	cd formal && sby -f --prefix ../build/formal/write_fifo write_fifo.sby
