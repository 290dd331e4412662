# ============================================================================
# signoff.mk  Full sign-off run on the final layout
# ============================================================================

SIGNOFF_OUT    := build/signoff/full

.PHONY: signoff signoff-only

# The whole flow to GDS, then every check in both modes at both corners.
signoff: gds
	$(MAKE) --no-print-directory signoff-only

signoff-only:
	signoff run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)
