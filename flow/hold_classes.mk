# ------------------------------------------------------------------
# hold_classes.mk: hold buffers by endpoint class
# ------------------------------------------------------------------

# Hold buffers of a stage from the clock tree on (make hold-classes
# STAGE=clock). The stage's database is read as it stands and never rebuilt
# here, and a missing one fails.
.PHONY: hold-classes

hold-classes:
	@mkdir -p $(BUILD_DIR)/reports
	CHECK_DB=$(BUILD_DIR)/$(STAGE).odb $(OPENROAD) scripts/hold_classes.tcl > $(BUILD_DIR)/hold_classes.log 2>&1; \
	    status=$$?; grep "^hold_classes" $(BUILD_DIR)/hold_classes.log > $(BUILD_DIR)/reports/$(STAGE).hold_classes.txt; \
	    cat $(BUILD_DIR)/reports/$(STAGE).hold_classes.txt; exit $$status
