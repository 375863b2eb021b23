# Sign-off of both levels

SIGNOFF_OUT = build/signoff
SIGNOFF_JOBS = 8
OWN_CHECKS = scan-shift-fxm_partition scan-shift-sungari_fxm scan-shift-fault xcheck xcheck-fault \
	flat-timing flat-timing-fault check-targets check-targets-fault

.PHONY: signoff signoff-fxm_partition signoff-sungari_fxm

# Build both levels to GDS, sign each off, then run the project's own checks
# Every step runs even when an earlier one fails, and the target fails at the end if any did.
signoff: handoff-fxm_partition handoff-sungari_fxm
	@failed=""; \
	for level in fxm_partition sungari_fxm; do \
	    echo "signoff: $$level"; \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$level || failed="$$failed $$level"; \
	done; \
	for check in $(OWN_CHECKS); do \
	    echo "signoff: $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

signoff-%: handoff-%
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$*
