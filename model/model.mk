# ==============================================================================
# model.mk : reference model tests and throughput figures
# ==============================================================================

PYTHON    ?= python3
MODEL_DIR ?= model

.PHONY: model model-code

# Keep bytecode out of the source tree
model:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest discover -s $(MODEL_DIR) -p 'test_*.py'
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(MODEL_DIR)/cycle_model.py --macs 2
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(MODEL_DIR)/cycle_model.py --macs 4

model-code:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(MODEL_DIR)/ope_model.py --code
