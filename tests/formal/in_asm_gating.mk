# The clock-gated input assembler proved equal at its ports to release 1.7's, at both lane
# counts, and the same proof failing with a counterexample on a wrongly enabled shift register
IN_ASM_PROOF_OUT ?= build/formal/in_asm_gating

.PHONY: in-asm-proof in-asm-proof-fault

in-asm-proof:
	bash tests/formal/in_asm_gating/run.sh $(IN_ASM_PROOF_OUT)/design design 8 4

in-asm-proof-fault:
	@mkdir -p $(IN_ASM_PROOF_OUT)
	@log=$(IN_ASM_PROOF_OUT)/shift_enable.log; \
	if bash tests/formal/in_asm_gating/run.sh $(IN_ASM_PROOF_OUT)/shift_enable shift_enable 4 > $$log 2>&1; then \
	  cat $$log; echo "fault shift_enable: the proof passed, which is wrong"; exit 1; fi; \
	grep -q '^task search4: FAIL' $$log && grep -q '^counterexample: ' $$log \
	  || { cat $$log; echo "fault shift_enable: the proof failed without a counterexample at the ports (log $$log)"; exit 1; }; \
	echo "fault shift_enable: failed as it must: $$(grep -m1 'failed assertion' $$log | sed 's/.*summary: *//')"
