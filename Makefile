# Cayenne-RS build: flow stages of both levels, bench, checks and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 4

.PHONY: all ci bench xcheck formal scan-cases model signoff clean

all: tile-place top-place

include flow/tile.mk
include flow/tile_backend.mk
include flow/signoff.mk
-include flow/top.mk
-include model/model.mk

# Function checks on the RTL
bench:
	signoff run signoff/cayenne_top.toml --only lock,design,bench --out build/signoff/bench

xcheck:
	bash tb/xcheck/run.sh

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
