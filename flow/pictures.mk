# pictures of the routed layout
PICTURE_DIR ?= build/pictures
PICTURE_DEF ?= $(FLOW_DIR)/final.def
RUNS_DIR ?= runs

.PHONY: pictures runs-pictures

# The DEF is not a prerequisite, so that a picture never starts the route stages again.
# The reader warns of every DEF layer it skips, so its messages go to a log.
pictures:
	@test -f $(PICTURE_DEF) || { echo "$(PICTURE_DEF) is missing, so run make gds first" >&2; exit 1; }
	mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) flow/pictures.py $(PICTURE_DEF) $(PICTURE_DIR) > $(PICTURE_DIR)/pictures.log 2>&1 || \
	  { tail -n 20 $(PICTURE_DIR)/pictures.log; exit 1; }
	@grep '^pictures:' $(PICTURE_DIR)/pictures.log

# the README pictures
runs-pictures: pictures
	cp $(PICTURE_DIR)/floorplan.png $(RUNS_DIR)/layout.png
	cp $(PICTURE_DIR)/clock.png $(RUNS_DIR)/clock_trunk.png
