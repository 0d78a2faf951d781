# BUILD
# Both levels from a clean checkout to GDS, with the lane's abstract and
# timing views, which the top reads.
.PHONY: all
all: jam_lane-gds jam_lane-views jam_top-gds

# SIGN-OFF
# The own checks of each level, one whole run of the sign-off command on the
# lane and one on the top, and the hand-off views. Every step runs even when
# an earlier one fails, and the target fails if any did.
# Two streams share the machine, and one sign-off run goes at a time: the
# lane's checks and its sign-off run while the top is built, and the top's
# own checks and the hand-off views while the top's sign-off runs. Each step
# of a background stream logs to $(BUILD)/signoff-steps/STEP.log.
SIGNOFF_LANE_STEPS := jam_lane-scan-flush jam_lane-reset-check jam_lane-cells-check jam_lane-signoff
SIGNOFF_TOP_STEPS  := jam_top-cells-check floorplan-check jam_top-scan-flush jam_top-reset-check \
  jam_top-clock-report jam_top-flat-timing handoff
SIGNOFF_LOGS := $(BUILD)/signoff-steps

# $(call background,TARGET): make TARGET in the background, its log and exit
# code under SIGNOFF_LOGS.
background = ( $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_LOGS)/$(1).rc ) &
# $(call collect,TARGET): after wait, show the end of TARGET's log and add it
# to the failed steps unless it exited 0 (a missing exit code fails).
collect = tail -5 $(SIGNOFF_LOGS)/$(1).log; \
  [ "$$(cat $(SIGNOFF_LOGS)/$(1).rc 2>/dev/null)" = 0 ] || failed="$$failed $(1)";

.PHONY: signoff jam_lane-signoff jam_top-signoff
signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); failed=""; \
	$(MAKE) --no-print-directory jam_lane-gds jam_lane-views || exit 1; \
	$(call background,jam_top-gds) \
	for step in $(SIGNOFF_LANE_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait; $(call collect,jam_top-gds) \
	if [ -z "$$(echo $$failed | grep -w jam_top-gds)" ]; then \
	  $(call background,jam_top-signoff) \
	  for step in $(SIGNOFF_TOP_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  done; \
	  wait; $(call collect,jam_top-signoff) \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

jam_lane-signoff: jam_lane-gds jam_lane-views
	$(SIGNOFF) run signoff/jam_lane.toml --record --out $(BUILD)/signoff/jam_lane

jam_top-signoff: jam_top-gds
	$(SIGNOFF) run signoff/jam_top.toml --record --out $(BUILD)/signoff/jam_top
