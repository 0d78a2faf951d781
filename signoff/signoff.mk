# BUILD
# Both levels from a clean checkout to GDS, with the lane's abstract and
# timing views, which the top reads.
.PHONY: all
all: jam_lane-gds jam_lane-views jam_top-gds

# SIGN-OFF
# The own checks of each level, one whole run of the sign-off command on the
# lane and one on the top, and the hand-off views. Every step runs even when
# an earlier one fails, and the target fails if any did.
SIGNOFF_STEPS := jam_lane-scan-flush jam_lane-reset-check jam_lane-cells-check jam_top-cells-check \
  floorplan-check jam_top-scan-flush jam_top-reset-check \
  jam_top-clock-report jam_top-flat-timing \
  jam_lane-signoff jam_top-signoff handoff

.PHONY: signoff jam_lane-signoff jam_top-signoff
signoff: all
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

jam_lane-signoff: jam_lane-gds jam_lane-views
	$(SIGNOFF) run signoff/jam_lane.toml --record --out $(BUILD)/signoff/jam_lane

jam_top-signoff: jam_top-gds
	$(SIGNOFF) run signoff/jam_top.toml --record --out $(BUILD)/signoff/jam_top
