# Survivor checks

SURVIVOR_CHECKS := tracker tracker-reset load-bus coplanar fetch
SURVIVOR_BAD    := tracker-bad load-bus-bad coplanar-bad fetch-bad

.PHONY: survivors survivors-bad $(addprefix survivor-,$(SURVIVOR_CHECKS) $(SURVIVOR_BAD))

# Run every check even after a failure, then fail if any failed
survivors:
	@failed=0; \
	for check in $(SURVIVOR_CHECKS); do \
	  formal/survivors/run.sh $$check || failed=1; \
	done; \
	exit $$failed

survivors-bad:
	@failed=0; \
	for check in $(SURVIVOR_BAD); do \
	  formal/survivors/run.sh $$check || failed=1; \
	done; \
	exit $$failed

$(addprefix survivor-,$(SURVIVOR_CHECKS) $(SURVIVOR_BAD)): survivor-%:
	@formal/survivors/run.sh $*
