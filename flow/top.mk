# FLOORPLAN CHECK
# Holds a level's placed DEF, and its settings, to the floorplan and scan
# targets. The top needs the lane's abstract for the lane's size and pins.
FLOORPLAN_CHECK_LEFS_jam_top = $(LANE_VIEWS)/jam_lane.lef

$(BUILD)/%/floorplan_check.txt: $(BUILD)/%/place_detail.def scripts/floorplan_check.py
	$(PYTHON) scripts/floorplan_check.py $< $(foreach lef,$(FLOORPLAN_CHECK_LEFS_$*),--lef $(lef)) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

.PHONY: jam_lane-floorplan-check jam_top-floorplan-check jam_top-bumps jam_top-picture
jam_lane-floorplan-check: $(BUILD)/jam_lane/floorplan_check.txt
jam_top-floorplan-check: $(BUILD)/jam_top/floorplan_check.txt

# SUPPLY FEED POINTS
# The bumps as points on the M9 straps, for the sign-off configuration.
jam_top-bumps: $(BUILD)/jam_top/place_detail.def
	@$(PYTHON) scripts/bump_points.py $<

# PICTURE
# The placed top for the documents, copied by hand when the floorplan changes.
jam_top-picture: $(BUILD)/jam_top/image.png
	cp $< doc/img/jam_top_placed.png
