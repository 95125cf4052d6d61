# Survivor checks

# The tracker's checks stand apart: its drawn mutant changes an output, which
# the top bench's hit-verdict timing check catches, and the reset-value
# reading is not the drawn mutant.
SURVIVOR_CHECKS := load-bus coplanar fetch
SURVIVOR_BAD    := tracker-bad load-bus-bad coplanar-bad fetch-bad
SURVIVOR_OTHER  := tracker tracker-reset

.PHONY: survivors survivors-bad $(addprefix survivor-,$(SURVIVOR_CHECKS) $(SURVIVOR_BAD) $(SURVIVOR_OTHER))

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

$(addprefix survivor-,$(SURVIVOR_CHECKS) $(SURVIVOR_BAD) $(SURVIVOR_OTHER)): survivor-%:
	@formal/survivors/run.sh $*
