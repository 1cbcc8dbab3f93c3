# Four-lane testbench and vectors: the committed copies against their generators

BENCH_COPY_SCRIPT := tb/make_lanes4_bench.py
BENCH_COPY := tb/raa_enc_lanes4_tb.sv
BENCH_COPY_CASES := tests/cases/lanes4
BENCH_COPY_DIR := build/bench_lanes4

.PHONY: check-bench-copy check-bench-copy-fault

check-bench-copy:
	python3 $(BENCH_COPY_SCRIPT) --check

	@rm -rf $(BENCH_COPY_DIR)/cases && mkdir -p $(BENCH_COPY_DIR)
	python3 model/write_cases.py --lanes 4 --out $(BENCH_COPY_DIR)/cases > /dev/null
	@if ! diff -rq $(BENCH_COPY_CASES) $(BENCH_COPY_DIR)/cases; then \
	  echo "FAIL $(BENCH_COPY_CASES) differs from a fresh write of the reference model"; exit 1; fi
	@echo "PASS $(BENCH_COPY_CASES) equals a fresh write of the reference model"

# One line of a scratch copy is changed, and the check must fail on it with its
# own message. A crash of the check exits non-zero too, so the message is required.
BENCH_COPY_FAULT := $(BENCH_COPY_DIR)/copy_fault

check-bench-copy-fault:
	@rm -rf $(BENCH_COPY_FAULT) && mkdir -p $(BENCH_COPY_FAULT)
	sed 's/localparam int LATENCY = 522;/localparam int LATENCY = 523;/' $(BENCH_COPY) > $(BENCH_COPY_FAULT)/raa_enc_lanes4_tb.sv
	@if cmp -s $(BENCH_COPY) $(BENCH_COPY_FAULT)/raa_enc_lanes4_tb.sv; then \
	  echo "FAIL bench copy fault: the line to change is not in $(BENCH_COPY)"; exit 1; fi

	@if python3 $(BENCH_COPY_SCRIPT) --check $(BENCH_COPY_FAULT)/raa_enc_lanes4_tb.sv > $(BENCH_COPY_FAULT)/check.log 2>&1; then \
	  cat $(BENCH_COPY_FAULT)/check.log; echo "FAIL bench copy fault: the check passed on the changed copy"; exit 1; fi
	@cat $(BENCH_COPY_FAULT)/check.log
	@grep -q '^FAIL .* differs from a fresh copy' $(BENCH_COPY_FAULT)/check.log \
	  || { echo "FAIL bench copy fault: the check failed without its message"; exit 1; }
	@echo "PASS bench copy fault: the check failed on the changed copy, as it must"
