# The four-lane draw's survivors: the acknowledge mutant proved invisible at its unit's
# ports, and two visible mutants (the synchroniser survivor among them) on which the same
# proof must fail with a counterexample
MUTANTS_LANES4_OUT ?= build/mutants_lanes4
MUTANTS_LANES4_VISIBLE := visible apb_rst_sync

.PHONY: mutant-proof-lanes4 mutant-proof-lanes4-fault

mutant-proof-lanes4:
	bash tests/formal/apb_mutant_lanes4/run.sh $(MUTANTS_LANES4_OUT)/ack_reset ack_reset

mutant-proof-lanes4-fault:
	@mkdir -p $(MUTANTS_LANES4_OUT)
	@for variant in $(MUTANTS_LANES4_VISIBLE); do \
	  log=$(MUTANTS_LANES4_OUT)/$$variant.log; \
	  if bash tests/formal/apb_mutant_lanes4/run.sh $(MUTANTS_LANES4_OUT)/$$variant $$variant > $$log 2>&1; then \
	    echo "fault $$variant: the proof passed, which is wrong"; exit 1; fi; \
	  grep -qE '^task (search|outputs): FAIL' $$log && grep -q '^counterexample: ' $$log \
	    || { echo "fault $$variant: the proof failed without a counterexample at the ports (log $$log)"; exit 1; }; \
	  echo "fault $$variant: failed as it must: $$(grep -m1 'failed assertion' $$log)"; \
	done
