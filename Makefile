# Cayenne-RS build: flow stages of both levels, bench, checks and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 4

.PHONY: all ci bench xcheck formal scan-cases model signoff clean handoff-test

all: tile-place top-place

include flow/tile.mk
include flow/tile_backend.mk
include flow/signoff.mk
-include flow/top.mk
-include flow/handoff.mk
-include model/model.mk

# Function checks on the RTL
bench:
	signoff run signoff/cayenne_top.toml --only lock,design,bench --out build/signoff/bench

xcheck:
	bash tb/xcheck/run.sh

# Scan chain list generator on its good and bad netlists
handoff-test:
	bash tests/cases/handoff/run.sh build/handoff_test

# Equivalence proofs of the surviving mutants
formal:
	bash tests/formal/run.sh

# The scan false-path proof on its small netlists, good and planted
scan-cases:
	bash tests/cases/scan/run.sh

# Continuous integration
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
