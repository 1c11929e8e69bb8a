# Reference model, cycle model and Murphi models

BUILD ?= $(abspath $(CURDIR)/../build/model)
CASES ?= $(abspath $(CURDIR)/../tests/cases)
THREADS ?= 2
PYTHON ?= python3

# keeps compiled modules out of the source folder
export PYTHONDONTWRITEBYTECODE = 1

.PHONY: check model throughput cases

check:
	$(PYTHON) test_fre_model.py
	$(PYTHON) test_fre_model.py --mutants $(BUILD)/mutants
	$(PYTHON) fre_cycle.py --check
	$(PYTHON) cases.py check $(CASES)

model:
	$(PYTHON) murphi.py --build $(BUILD)/murphi --threads $(THREADS) --cases $(CASES)

throughput:
	mkdir -p $(BUILD)
	$(PYTHON) fre_cycle.py --table $(BUILD)/throughput.txt --threads $(THREADS)

# rewrites the directed cases from the current counterexamples
cases:
	$(PYTHON) murphi.py --build $(BUILD)/murphi --threads $(THREADS) --cases $(CASES) --write-cases
