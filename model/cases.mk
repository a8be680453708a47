# Reference model, schedule proof and testbench vectors

PYTHON ?= python3
MODEL_MUTATIONS := dual-table failure-rule sorter-tie select-tie three-trials

.PHONY: cases model-test schedule

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# Each mutation breaks one rule of the model, and the self-test must catch it
model-test:
	$(PYTHON) model/selftest.py
	@for mutation in $(MODEL_MUTATIONS); do \
	  if $(PYTHON) model/selftest.py --mutate $$mutation > /dev/null; then \
	    echo "self-test missed mutation $$mutation"; exit 1; \
	  fi; \
	  echo "mutation $$mutation caught"; \
	done

schedule:
	$(PYTHON) model/schedule.py --rst doc/schedule_table.rst
