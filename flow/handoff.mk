# ------------------------------------------------------------------
# handoff.mk: views of both levels for chip integration
# ------------------------------------------------------------------

# The views come from each level's final database. Liberty and SPEF are
# written by the flow's own views step, run on a link to the database in a
# folder of the hand-off's own, so that the level's build folder is only
# read and the slice keeps the abstract that the top was built on.
HANDOFF_DIR       ?= build/handoff
HANDOFF_WORK      ?= build/handoff-work
HANDOFF_SLICE_DIR ?= build/mvu_slice
HANDOFF_TOP_DIR   ?= build/mvu
HANDOFF_STAGE     ?= final

HANDOFF_BUILD_mvu_slice = $(HANDOFF_SLICE_DIR)
HANDOFF_BUILD_mvu       = $(HANDOFF_TOP_DIR)
HANDOFF_ABSTRACT        = $(HANDOFF_SLICE_DIR)/views/mvu_slice.lef

.PHONY: handoff handoff-views

# ------------------------------------------------------------------
# Files of a level
# ------------------------------------------------------------------

# Inputs of a level, checked before any views session starts
handoff_sources = $(HANDOFF_BUILD_$(1))/$(HANDOFF_STAGE).odb $(HANDOFF_BUILD_$(1))/final.gds \
                  $(HANDOFF_BUILD_$(1))/final.v constraints/$(1).func.sdc constraints/$(1).shift.sdc

# Hand-off files of a level (name, level, kind, corner, mode, source). The
# second argument is the level's abstract.
handoff_files = \
    --file $(1).gds        $(1) gds     -  -     $(HANDOFF_BUILD_$(1))/final.gds \
    --file $(1).lef        $(1) lef     -  -     $(2) \
    --file $(1)_slow.lib   $(1) liberty ss func  $(HANDOFF_WORK)/$(1)/views/$(1)_slow.lib \
    --file $(1)_fast.lib   $(1) liberty ff func  $(HANDOFF_WORK)/$(1)/views/$(1)_fast.lib \
    --file $(1).v          $(1) netlist -  -     $(HANDOFF_BUILD_$(1))/final.v \
    --file $(1).ss.spef    $(1) spef    ss -     $(HANDOFF_WORK)/$(1)/views/$(1).ss.spef \
    --file $(1).ff.spef    $(1) spef    ff -     $(HANDOFF_WORK)/$(1)/views/$(1).ff.spef \
    --file $(1).func.sdc   $(1) sdc     -  func  constraints/$(1).func.sdc \
    --file $(1).shift.sdc  $(1) sdc     -  shift constraints/$(1).shift.sdc

# ------------------------------------------------------------------
# Views step
# ------------------------------------------------------------------

# The link stands for the database in the views rules, and -o keeps make
# from rebuilding it there. SS and FF are written, each in its own session.
handoff_views = \
    mkdir -p $(HANDOFF_WORK)/$(1) && \
    ln -sfn $(abspath $(HANDOFF_BUILD_$(1))/$(HANDOFF_STAGE).odb) $(HANDOFF_WORK)/$(1)/$(HANDOFF_STAGE).odb && \
    $(MAKE) -f Makefile -o $(HANDOFF_WORK)/$(1)/$(HANDOFF_STAGE).odb \
        LEVEL=$(1) BUILD_DIR=$(HANDOFF_WORK)/$(1) DESIGN_JSON=designs/$(1).json \
        VIEW_STAGE=$(HANDOFF_STAGE) THREADS=$(THREADS) \
        $(HANDOFF_WORK)/$(1)/views/$(1)_slow.lib $(HANDOFF_WORK)/$(1)/views/$(1)_fast.lib \
    || { echo "handoff: FAIL, the views of $(1) could not be written, see $(HANDOFF_WORK)/$(1)/views"; exit 1; }

# One level's views alone
handoff-views:
	$(call handoff_views,$(LEVEL))

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------

# RUN names the run, for example RUN=ninth_pass.
handoff:
	python3 scripts/handoff.py check --out $(HANDOFF_DIR) --run "$(RUN)" \
	    $(call handoff_sources,mvu_slice) $(call handoff_sources,mvu) $(HANDOFF_ABSTRACT)
	$(call handoff_views,mvu_slice)
	$(call handoff_views,mvu)
	python3 scripts/handoff.py write --out $(HANDOFF_DIR) --run "$(RUN)" \
	    --same $(HANDOFF_ABSTRACT) $(HANDOFF_WORK)/mvu_slice/views/mvu_slice.lef \
	    $(call handoff_files,mvu_slice,$(HANDOFF_ABSTRACT)) \
	    $(call handoff_files,mvu,$(HANDOFF_WORK)/mvu/views/mvu.lef)
