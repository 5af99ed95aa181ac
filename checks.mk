# Genkwa-ITP tests and checks

SIGNOFF := signoff run signoff/genkwa_itp.toml
CHECK_DB ?= $(BUILD)/9_place.odb
CHECK_OPENROAD := openroad -exit -no_init -threads 3

.PHONY: ci bench mutants early signoff signoff-run signoff-record checks check-floorplan check-scan check-spares check-slvt check-x-reset \
	check-scan-shift check-port-clocks check-cases

# Test command of the README
ci:
	mkdir -p build
	scripts/ci.sh

# Sign-off checks on the sources
bench:
	$(SIGNOFF) --only lock,design,bench -j 4 --out build/signoff/bench

mutants:
	$(SIGNOFF) --only coverage,mutants -j 4 --out build/signoff/mutants

# Whole sign-off: rebuild to GDS, run the command and the own checks
# The own checks run even when the command fails, and make fails if either did.
signoff: gds timing_final clocks_final reserve handoff picture_final
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory checks CHECK_DB=$(BUILD)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-port-clocks CTS_DB=$(BUILD)/final.odb || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) -j 8

# After a change that moves the main figures: renew runs/signoff.csv, then commit it
signoff-record:
	$(SIGNOFF) -j 8 --record

# Constraints and taps on the placed database
early: place
	$(SIGNOFF) --early $(BUILD)/9_place.odb -j 4 --out build/signoff/early

# Own checks
checks: check-floorplan check-scan check-spares check-slvt check-x-reset check-scan-shift

check-floorplan: place
	env CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-scan: place
	env CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_scan.tcl

check-spares: place
	env CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_spares.tcl

check-slvt: place
	env CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_slvt.tcl

check-x-reset:
	scripts/sim_x_reset.sh

check-scan-shift: place
	scripts/sim_scan_shift.sh $(CHECK_DB)

check-port-clocks:
	scripts/report_port_clocks.sh $(CTS_DB)

check-cases: place
	tests/cases/run_cases.sh

# IR feed points of the sign-off configuration, from the power grid
.PHONY: feed-points
feed-points: pdn
	env FEED_DB=$(BUILD)/4_pdn.odb openroad -exit -no_init scripts/feed_points.tcl | grep -E "^(feed_points|sources)"
