# Acquisition on the heavy-multipath channel

PYTHON ?= python3
THREADS ?= 4
CONVERGENCE_DIR ?= $(BUILD)/convergence

.PHONY: convergence

# Run the model on the long multipath stream at every setting, about six minutes at four jobs (nine
# at 192 taps)
convergence:
	@mkdir -p $(CONVERGENCE_DIR)
	$(PYTHON) model/convergence.py --taps $(FB_TAPS) --out $(CONVERGENCE_DIR) --jobs $(THREADS)
