# ============================================================================
# masks.mk    Masks changed between two GDS files
# ============================================================================

# Release 1.5's masks against release 1.4's unless set. A layer outside
# MASK_ALLOWED that changed fails the comparison. The report is the
# hand-off list of changed masks, not a DRC.
MASK_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
MASK_BEFORE  ?= $(BUILD_DIR)/final.gds
MASK_AFTER   ?= $(ECO_BUILD)/final.gds
MASK_TOP     ?=
MASK_DIR     ?= build/masks
MASK_REPORT  ?= $(MASK_DIR)/mask_diff.txt
MASK_ALLOWED ?= M1 M2 M3 M4 V1 V2 V3
MASK_LAYERS  ?= $(PLATFORM_DIR)/KLayout/asap7.lyp
MASK_THREADS ?= 4
MASK_DIFF     = $(PINNED) $(MASK_PYTHON) scripts/mask_diff.py --layers $(MASK_LAYERS) --threads $(MASK_THREADS) \
                $(if $(MASK_TOP),--top $(MASK_TOP))

.PHONY: mask-diff mask-diff-fails

mask-diff:
	@mkdir -p $(dir $(MASK_REPORT))
	$(MASK_DIFF) --before $(MASK_BEFORE) --after $(MASK_AFTER) --allowed "$(MASK_ALLOWED)" --report $(MASK_REPORT)

# ============================================================================
# Refusal test
# ============================================================================

# A cut of the layout, compared with itself and with a copy that has one
# shape added on M5. A missing file and a file that is no GDS must stop the
# comparison.
MASK_CUT_FROM ?= $(MASK_BEFORE)
MASK_CUT_BOX  ?= 26 43 46 63
MASK_FAILS     = $(MASK_DIR)/fails

mask-diff-fails:
	@rm -rf $(MASK_FAILS)
	@mkdir -p $(MASK_FAILS)
	$(PINNED) $(MASK_PYTHON) tests/cases/make_mask_bad.py --gds $(MASK_CUT_FROM) --box "$(MASK_CUT_BOX)" --layer 50/0 \
	  --cut $(MASK_FAILS)/cut.gds --out $(MASK_FAILS)/m5_added.gds
	@$(MASK_DIFF) --before $(MASK_FAILS)/cut.gds --after $(MASK_FAILS)/cut.gds --allowed "$(MASK_ALLOWED)" \
	  > $(MASK_FAILS)/same.txt || { cat $(MASK_FAILS)/same.txt; echo "mask comparison refused a cut against itself"; exit 1; }
	@grep -q "^Changed: 0 of " $(MASK_FAILS)/same.txt || { cat $(MASK_FAILS)/same.txt; echo "changes in a cut against itself"; exit 1; }
	@$(MASK_DIFF) --before $(MASK_FAILS)/cut.gds --after $(MASK_FAILS)/m5_added.gds --allowed "$(MASK_ALLOWED)" \
	  > $(MASK_FAILS)/m5_added.txt; status=$$?; test $$status -eq 1 \
	  || { cat $(MASK_FAILS)/m5_added.txt; echo "mask comparison ended $$status on a shape added on M5, not 1"; exit 1; }
	@grep -q "^FAIL  allowed: 1 changed mask outside .*: M5 drawing (50/0)$$" $(MASK_FAILS)/m5_added.txt \
	  && grep -q "^Changed: 1 of [0-9]* layers: M5 drawing (50/0)$$" $(MASK_FAILS)/m5_added.txt \
	  || { cat $(MASK_FAILS)/m5_added.txt; echo "missed: M5 alone changed"; exit 1; }
	@$(MASK_DIFF) --before $(MASK_FAILS)/cut.gds --after $(MASK_FAILS)/missing.gds --allowed "$(MASK_ALLOWED)" \
	  > $(MASK_FAILS)/missing.txt; status=$$?; test $$status -eq 2 \
	  || { cat $(MASK_FAILS)/missing.txt; echo "mask comparison ended $$status on a missing file, not 2"; exit 1; }
	@grep -q "^FAIL  read: .*missing.gds" $(MASK_FAILS)/missing.txt \
	  || { cat $(MASK_FAILS)/missing.txt; echo "missed: a missing file"; exit 1; }
	@echo "no GDS" > $(MASK_FAILS)/garbled.gds
	@$(MASK_DIFF) --before $(MASK_FAILS)/garbled.gds --after $(MASK_FAILS)/cut.gds --allowed "$(MASK_ALLOWED)" \
	  > $(MASK_FAILS)/garbled.txt; status=$$?; test $$status -eq 2 \
	  || { cat $(MASK_FAILS)/garbled.txt; echo "mask comparison ended $$status on a file that is no GDS, not 2"; exit 1; }
	@grep -q "^FAIL  read: .*garbled.gds" $(MASK_FAILS)/garbled.txt \
	  || { cat $(MASK_FAILS)/garbled.txt; echo "missed: a file that is no GDS"; exit 1; }
	@grep "^FAIL" $(MASK_FAILS)/m5_added.txt $(MASK_FAILS)/missing.txt $(MASK_FAILS)/garbled.txt
	@echo "mask comparison passed a cut against itself and refused a shape added on M5 (exit 1)," \
	  "a missing file and a file that is no GDS (exit 2)"
