# The abstract's die, pin shapes, supply straps and pin order against the level's reference table

# raa_enc and raa_enc_fast share release 1.2's pins. raa_enc_lanes4 has no
# release before it, so its table is written from its own first routed views.
PINS_REFERENCE_raa_enc := checks/pins.reference.tsv
PINS_REFERENCE_raa_enc_fast := checks/pins.reference.tsv
PINS_REFERENCE_raa_enc_lanes4 := checks/pins.raa_enc_lanes4.tsv
PINS_SOURCE_raa_enc := release 1.2
PINS_SOURCE_raa_enc_fast := release 1.2
PINS_SOURCE_raa_enc_lanes4 := raa_enc_lanes4's routed views of trial route-l6

PINS_LEF ?= $(VIEWS)/$(DESIGN).lef
PINS_ORDER ?= $(VIEWS)/$(DESIGN).pins
PINS_REFERENCE ?= $(PINS_REFERENCE_$(LEVEL))
PINS_REFERENCE_LEF ?=
PINS_REFERENCE_ORDER ?=

.PHONY: check-pins pins-reference

check-pins:
	@mkdir -p $(CHECK_LOG_DIR)
	@python3 checks/pin_table.py check --macro $(DESIGN) --lef $(PINS_LEF) --pins $(PINS_ORDER) --reference $(PINS_REFERENCE) \
	  > $(CHECK_LOG_DIR)/pins.log 2>&1; \
	  status=$$?; $(CHECK_LINES) $(CHECK_LOG_DIR)/pins.log; \
	  [ $$status -eq 0 ] || grep -q '^FAIL' $(CHECK_LOG_DIR)/pins.log || echo "FAIL  pin table check did not finish (log $(CHECK_LOG_DIR)/pins.log)"; \
	  exit $$status

# The reference moves only with a release whose pins are meant to change,
# so the abstract and pin order must be named on the command line.
pins-reference:
	@test -n "$(PINS_REFERENCE_LEF)" -a -n "$(PINS_REFERENCE_ORDER)" \
	  || { echo "pins-reference: give PINS_REFERENCE_LEF and PINS_REFERENCE_ORDER"; exit 1; }
	python3 checks/pin_table.py write --macro $(DESIGN) --source "$(PINS_SOURCE_$(LEVEL))" \
	  --lef $(PINS_REFERENCE_LEF) --pins $(PINS_REFERENCE_ORDER) --out $(PINS_REFERENCE)
