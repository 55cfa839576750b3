# ----------------------------------------------------------------------------
# image.mk : floorplan picture of the speed grade
# ----------------------------------------------------------------------------

GRADE_BUILD ?= build/g1228
GRADE_IMAGE ?= runs/layout_1228.png

.PHONY: grade-layout-image

# The DEF is not a prerequisite, so that the picture never starts the
# flow. The script fails when the DEF is missing.
grade-layout-image:
	@mkdir -p $(dir $(GRADE_IMAGE))
	python3 scripts/floorplan_image.py --def $(GRADE_BUILD)/final.def --run "Release 2.1, 1228.8 MHz ($(notdir $(GRADE_BUILD)))" \
	    --out $(GRADE_IMAGE)
