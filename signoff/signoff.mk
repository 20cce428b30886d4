# ============================================================================
# signoff.mk   Sign-off runs of argon_tq
# ============================================================================

.PHONY: early signoff-bench signoff

# ============================================================================
# Early and bench runs
# ============================================================================

early: place
	signoff run $(SIGNOFF) --early $(LAYOUT)/placed.def --out $(IMPL)/signoff/early

# The goals are left to the full sign-off, because the die-area goal needs
# the routed block, which CI does not build.
signoff-bench:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out $(IMPL)/signoff/bench

# ============================================================================
# Full sign-off
# ============================================================================

SIGNOFF_CHECKS := check-backend check-scan check-reset check-floorplan check-vt vt-report

# The sign-off command plants the scan, reset, Vt and utilization faults and
# two floorplan faults in a copy of the build. The clock reports are written
# from the database of the last layout stage, which a copy could reach only
# by naming that stage or remaking it, so the clock faults stay fixed
# reports here. So do the floorplan faults that no entry plants (outline,
# macro count, supplies, scan ports, pin layer).
SIGNOFF_CHECKS += check-backend-faults check-floorplan-faults check-scan-order-faults

SIGNOFF_OUT    := $(IMPL)/signoff/full
SIGNOFF_ARGS   ?=

# At the default of every core, the checks that run side by side outgrow
# 48 GB and the RTL check's reader is killed. At eight, in the first record
# run of release 2.1, that reader (27 GB) started beside three timing
# sessions and the bench compilers, and the machine ran out of memory with
# 45 GB in the sign-off's own tools. Six left it room, with a peak of
# 45.8 GB. The reader now needs 11.9 GB, and six jobs are kept so that the
# record runs of release 2.1 and 2.2 compare.
SIGNOFF_JOBS   ?= 6

# The back end runs in a second make, which reads the kit's file lists that
# the first one writes. The sign-off command and every check run even after
# a failure, so that one run lists all that is missed. The sign-off command
# has a line of its own, so that make -n only prints it. SIGNOFF_ARGS=--record
# writes the run's figures to runs/signoff.csv.
signoff:
	$(MAKE) kit
	$(MAKE) backend && mkdir -p $(IMPL)/signoff
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT); echo $$? > $(SIGNOFF_OUT).status
	$(MAKE) -k $(SIGNOFF_CHECKS); echo $$? > $(IMPL)/signoff/checks.status
	@if [ "$$(cat $(SIGNOFF_OUT).status)" = 0 ] && [ "$$(cat $(IMPL)/signoff/checks.status)" = 0 ]; then \
	    echo "signoff: the sign-off command and the project's checks passed"; \
	else \
	    echo "signoff: FAIL, sign-off command exit $$(cat $(SIGNOFF_OUT).status), checks exit $$(cat $(IMPL)/signoff/checks.status)"; \
	    exit 1; \
	fi
