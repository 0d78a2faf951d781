# FLOORPLAN CHECK
# Holds a level's placed DEF, and its settings, to the floorplan and scan
# targets. The top needs the lane's abstract for the lane's size and pins.
FLOORPLAN_CHECK_LEFS_jam_top = $(LANE_VIEWS)/jam_lane.lef

$(BUILD)/%/floorplan_check.txt: $(BUILD)/%/place_detail.def scripts/floorplan_check.py
	$(PYTHON) scripts/floorplan_check.py $< $(foreach lef,$(FLOORPLAN_CHECK_LEFS_$*),--lef $(lef)) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

.PHONY: jam_lane-floorplan-check jam_top-floorplan-check floorplan-check jam_top-bumps jam_top-picture
jam_lane-floorplan-check: $(BUILD)/jam_lane/floorplan_check.txt
jam_top-floorplan-check: $(BUILD)/jam_top/floorplan_check.txt

# For CI: the lane's latest placed DEF, which must exist, and the top's
# detailed placement where there is one. Nothing is built.
floorplan-check:
	@lane=$$(ls -t $(BUILD)/jam_lane/place_detail.def $(BUILD)/jam_lane/place_global.def 2>/dev/null | head -1); \
	if [ -z "$$lane" ]; then echo "floorplan check: no placed DEF of jam_lane"; exit 1; fi; \
	$(PYTHON) scripts/floorplan_check.py $$lane | grep -v '^PASS'; status=$${PIPESTATUS[0]}; \
	if [ -f $(BUILD)/jam_top/place_detail.def ]; then \
	  $(PYTHON) scripts/floorplan_check.py $(BUILD)/jam_top/place_detail.def | grep -v '^PASS'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	fi; \
	exit $$status

# SUPPLY FEED POINTS
# The bumps as points on the M9 straps, for the sign-off configuration.
jam_top-bumps: $(BUILD)/jam_top/place_detail.def
	@$(PYTHON) scripts/bump_points.py $<

# PICTURE
# The placed top for the documents, copied by hand when the floorplan changes.
jam_top-picture: $(BUILD)/jam_top/image.png
	cp $< doc/img/jam_top_placed.png
