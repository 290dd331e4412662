# ============================================================================
# Makefile  Build, test and sign-off entry points
# ============================================================================
SHELL   := /bin/bash
TOP     := kahayan_sbm
CONFIG  := signoff/$(TOP).toml
THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all bench mutants coverage ci signoff clean

all: place

include $(wildcard mk/*.mk)

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff/coverage

clean:
	rm -rf build/*
