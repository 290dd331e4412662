# ============================================================================
# signoff.mk  Full sign-off run on the final layout
# ============================================================================

SIGNOFF_OUT    := build/signoff/full

.PHONY: signoff signoff-only

# The whole flow to GDS, then every check of the sign-off command in both
# modes at both corners, then the project's own checks. Both sets run to the
# end, and a failure of either fails the target.
signoff: gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-only || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-only:
	signoff run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)
