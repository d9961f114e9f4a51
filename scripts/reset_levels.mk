# Readers of the asynchronously asserted reset levels, checked on the top's RTL

# The file list, its rtl/ folder and the work folder can be set to others, as tests/cases does.
RESET_LEVELS_DESIGN ?= designs/zs_top.json
RESET_LEVELS_RTL ?= rtl
RESET_LEVELS_DIR ?= $(BUILD)/reset_levels
YOSYS ?= yosys

.PHONY: reset-levels

reset-levels:
	python3 scripts/check_reset_levels.py --design $(RESET_LEVELS_DESIGN) --rtl $(RESET_LEVELS_RTL) \
	  --out $(RESET_LEVELS_DIR) --yosys $(YOSYS)
