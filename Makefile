SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

SIGNOFF ?= signoff
CONFIG := signoff/murrelet_rse.toml
BUILD := build

-include flow/flow.mk
-include model/model.mk

.PHONY: lock bench ci early

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

ci:
	bash scripts/ci.sh
