# MODEL CHECKING
# Rumur verifiers run on two threads and stop after five minutes. A verifier
# that finds an error, misses a cover point or times out fails the target.

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

.PHONY: model model-message model-pipeline model-selftest

model: model-message model-pipeline

model-message model-pipeline: model-%: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -march=x86-64 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: verifier ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -v 'explored in' $(MODEL_BUILD)/$*.log | head -80; echo "$*: FAIL"; exit 1; fi; \
	grep -E 'cover|states, ' $(MODEL_BUILD)/$*.log; echo "$*: PASS"

model-selftest:
	python3 model/mpe_model.py --self-test
