PY_MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PY_VECTOR_DIR := $(abspath $(PY_MODEL_DIR)/../tests/cases)
PYTHON ?= python3

.PHONY: model-test vectors

model-test:
	$(PYTHON) -m unittest discover -s $(PY_MODEL_DIR) -t $(PY_MODEL_DIR)

# CHECK=1 compares the committed files with the model and writes nothing
vectors:
	$(PYTHON) $(PY_MODEL_DIR)/gen_vectors.py --out $(PY_VECTOR_DIR) $(if $(filter 1,$(CHECK)),--check)
