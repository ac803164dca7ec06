# GOLDEN CASES

PYTHON ?= python3
MODEL_BUILD := build/model

.PHONY: cases check-cases test-model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Every file that the generator writes must match its committed copy, so a
# generator that writes nothing fails as well.
check-cases:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	@set -e; count=0; \
	for file in $(MODEL_BUILD)/cases/*; do \
		test -f "$$file"; \
		cmp "$$file" "tests/cases/$${file##*/}"; \
		count=$$((count + 1)); \
	done; \
	test $$count -gt 0; \
	echo "check-cases: $$count files match"

test-model:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py
