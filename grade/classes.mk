# ----------------------------------------------------------------------------
# classes.mk : path classes of the grade against release 1.3
# ----------------------------------------------------------------------------

# The database and the parasitics are no prerequisites, so that the table
# never starts the flow or sign-off. The scripts fail when one is missing.
GRADE_BUILD                ?= build/g1228
GRADE_CLASS_ODB            ?= build/g1228/final.odb
GRADE_CLASS_SPEF_DIR       ?= build/signoff/dpd_1228/parasitics
GRADE_CLASS_SIGNOFF        ?= $(patsubst %/,%,$(dir $(GRADE_CLASS_SPEF_DIR)))
GRADE_CLASS_TIMING         ?= $(GRADE_CLASS_SIGNOFF)/timing/func
GRADE_CLASS_RELEASE_TIMING ?= build/signoff/dpd_eco3/timing/func
GRADE_CLASS_RUN            ?= $(notdir $(GRADE_CLASS_SIGNOFF))
GRADE_CLASS_OUT            ?= $(GRADE_BUILD)/reports
GRADE_CLASS_RUNS           ?= runs
GRADE_CLASS_THREADS        ?= 4
GRADE_CLASS_OPENROAD        = openroad -no_init -no_splash -exit -threads $(GRADE_CLASS_THREADS)

.PHONY: grade-path-classes

# One session per rate and corner, two at a time: {rate}:{SDC suffix}
GRADE_CLASS_RATES = 1105: 1228:$(GRADE_SDC_SUFFIX)

grade-path-classes:
	@mkdir -p $(GRADE_CLASS_OUT) $(GRADE_CLASS_RUNS)
	for corner in slow:SS fast:FF; do \
	    jobs=""; \
	    for rate in $(GRADE_CLASS_RATES); do \
	        name=$${rate%:*}_$${corner#*:}; \
	        SDC_SUFFIX=$${rate#*:} CLASS_CORNER=$${corner%:*} CLASS_ODB=$(GRADE_CLASS_ODB) \
	        CLASS_SPEF=$(GRADE_CLASS_SPEF_DIR)/$${corner#*:}.spef CLASS_TSV=$(GRADE_CLASS_OUT)/classes_$$name.tsv \
	        CLASS_PATHS=$(GRADE_CLASS_OUT)/paths_$$name.txt CLASS_RUN="make grade-path-classes, $(GRADE_CLASS_RUN)" \
	            $(GRADE_CLASS_OPENROAD) grade/path_classes.tcl > $(GRADE_CLASS_OUT)/path_classes_$$name.log 2>&1 & \
	        jobs="$$jobs $$!:$$name"; \
	    done; \
	    failed=0; \
	    for job in $$jobs; do \
	        wait $${job%:*} || { tail -n 20 $(GRADE_CLASS_OUT)/path_classes_$${job#*:}.log; failed=1; }; \
	    done; \
	    [ $$failed = 0 ] || exit 1; \
	done
	python3 grade/path_classes.py --run $(GRADE_CLASS_RUN) --database $(GRADE_CLASS_ODB) \
	    --parasitics $(GRADE_CLASS_SPEF_DIR) --classes $(GRADE_CLASS_OUT) \
	    --release-signoff $(GRADE_CLASS_RELEASE_TIMING) --grade-signoff $(GRADE_CLASS_TIMING) \
	    --out $(GRADE_CLASS_OUT)/path_classes.txt
	cp $(GRADE_CLASS_OUT)/path_classes.txt $(GRADE_CLASS_RUNS)/g1228-path-classes.txt
	cp $(GRADE_CLASS_OUT)/paths_1228_SS.txt $(GRADE_CLASS_RUNS)/g1228-paths.txt
