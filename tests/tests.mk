# Project tests

# Run every own test, quickest first
.PHONY: test test-model test-vectors test-engine test-dispatch test-top
test: test-model test-vectors test-engine test-dispatch test-top
	@echo "test: all project tests passed"

# Check the reference model, the ISS and the microcode
test-model:
	@echo "test: reference model and instruction-set simulator"
	$(PYTHON) -m pytest -q tests

# Check that the generated images and vectors are current
test-vectors:
	@echo "test: generated microcode image and bench vectors"
	$(PYTHON) ucode/build.py --check
	$(PYTHON) tb/gen_vectors.py --check

# Simulate the engine's units and the whole engine
test-engine:
	@echo "test: engine lint, units, programs, block rate by mode, reserved cipher values and random programs"
	$(PYTHON) tests/engine/run_lint.py
	$(PYTHON) tests/engine/run_units.py
	$(PYTHON) tests/engine/run_engine.py
	$(PYTHON) tests/engine/run_mode_rate.py
	$(PYTHON) tests/engine/run_reserved.py
	$(PYTHON) tests/engine/run_random.py

# Simulate the dispatch partition's directed cases
test-dispatch:
	@echo "test: dispatch directed cases"
	bash tests/dispatch/run.sh

# Simulate the top's own pieces
test-top:
	@echo "test: top-level pieces, egress credits and OFB rate"
	bash tests/top/run_top_tests.sh
	$(PYTHON) tests/top/run_stream_tests.py
