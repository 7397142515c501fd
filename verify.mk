# Verification targets, included by the Makefile

SIGNOFF_OUT := build/signoff

# Model tests
.PHONY: model-test
model-test:
	python3 model/test_lane.py
	python3 model/test_decoder.py
	python3 model/test_overlap.py
	python3 model/test_receiver.py

# Unit benches against the model
.PHONY: unit
unit:
	python3 tests/unit/run_infra_tb.py
	python3 tests/unit/run_lane_tb.py
	python3 tests/unit/run_decoder_tb.py

# Sign-off's function checks on the RTL: lock, design.json, the bench, coverage and mutants
.PHONY: function
function:
	signoff run signoff/aisrx.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

.PHONY: bench
bench:
	signoff run signoff/aisrx.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# CI: the function checks and the model next to the flow through placement
.PHONY: ci ci-function ci-flow
ci-function: function model-test unit

ci-flow: place count check-floorplan check-power early scan-flush four-state

ci:
	$(MAKE) -k -j4 --output-sync=target ci-function ci-flow
