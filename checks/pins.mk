# The abstract's die, pin shapes, supply straps and pin order against release 1.2's

PINS_LEF ?= $(VIEWS)/$(DESIGN).lef
PINS_ORDER ?= $(VIEWS)/$(DESIGN).pins
PINS_REFERENCE ?= checks/pins.reference.tsv
PINS_REFERENCE_LEF ?=
PINS_REFERENCE_ORDER ?=

.PHONY: check-pins pins-reference

check-pins:
	@mkdir -p $(CHECK_LOG_DIR)
	@python3 checks/pin_table.py check --lef $(PINS_LEF) --pins $(PINS_ORDER) --reference $(PINS_REFERENCE) \
	  > $(CHECK_LOG_DIR)/pins.log 2>&1; \
	  status=$$?; $(CHECK_LINES) $(CHECK_LOG_DIR)/pins.log; \
	  [ $$status -eq 0 ] || grep -q '^FAIL' $(CHECK_LOG_DIR)/pins.log || echo "FAIL  pin table check did not finish (log $(CHECK_LOG_DIR)/pins.log)"; \
	  exit $$status

# the reference moves only with a release whose pins are meant to change
pins-reference:
	@test -n "$(PINS_REFERENCE_LEF)" -a -n "$(PINS_REFERENCE_ORDER)" \
	  || { echo "pins-reference: give PINS_REFERENCE_LEF and PINS_REFERENCE_ORDER"; exit 1; }
	python3 checks/pin_table.py write --lef $(PINS_REFERENCE_LEF) --pins $(PINS_REFERENCE_ORDER) --out $(PINS_REFERENCE)
