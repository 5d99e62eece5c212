# VECTOR DIFFERENCE
# The patched generator's vectors may differ from the locked ones only in the read-back records of CONFIG and
# PARITY_INJECT. The test target writes faulty copies of the regenerated vectors, each of which must fail.
VECTOR_DIFF_LOCKED := tests/cases
VECTOR_DIFF_CASES := $(BUILD)/eco/src/tests/cases

.PHONY: eco-vector-diff eco-vector-diff-test
eco-vector-diff: eco-source
	python3 eco/vector_diff.py $(VECTOR_DIFF_LOCKED) $(VECTOR_DIFF_CASES)

eco-vector-diff-test: eco-source
	python3 eco/vector_diff.py $(VECTOR_DIFF_LOCKED) $(VECTOR_DIFF_CASES) --faults $(BUILD)/eco/vector_diff_test
