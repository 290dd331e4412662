# ============================================================================
# signoff.mk  Full sign-off run on the final layout
# ============================================================================

SIGNOFF_OUT     := build/signoff/full

# The layout signed off is the ECO's, after two passes (run 060); each pass
# repairs a routed layout and routes it again. SIGNOFF_VARIANT=base signs off
# the routing stage's own layout instead.
SIGNOFF_VARIANT ?= eco
SIGNOFF_LAYOUT  := $(if $(filter $(ECO_VARIANT),$(SIGNOFF_VARIANT)),eco-twice,gds)

.PHONY: signoff signoff-only

# The whole flow to GDS, then every check of the sign-off command in both
# modes at both corners, then the project's own checks, then the hand-off
# views with their check. Each part runs to the end, and a failure of any
# fails the target.
signoff: $(SIGNOFF_LAYOUT)
	@status=0; \
	$(MAKE) --no-print-directory signoff-only || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory -k $(HANDOFF_SIGNOFF_TARGETS) || status=1; \
	exit $$status

# The whole run writes its figures to runs/signoff.csv, which the record
# check of later runs compares with.
signoff-only:
	signoff run $(CONFIG) -D variant=$(SIGNOFF_VARIANT) -j $(THREADS) --record --out $(SIGNOFF_OUT)
