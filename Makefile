# ============================================================================
# Makefile  Build, test and sign-off entry points
# ============================================================================
SHELL   := /bin/bash
TOP     := kahayan_sbm
CONFIG  := signoff/$(TOP).toml
THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all bench mutants coverage ci ci-function signoff clean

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
	signoff run $(CONFIG) --only lock,design,bench,coverage -j $(THREADS) --out build/signoff/coverage

clean:
	rm -rf build/*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The function checks and the flow through placement run side by side, six
# and eight threads, so that CI stays near twenty minutes.
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci

ci:
	$(MAKE) --no-print-directory formal formal-bad
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-place
