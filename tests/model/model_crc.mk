PYTHON ?= python3

.PHONY: model-crc

# MODEL CRC
# Release 1.0 runs on the model in the checkout, release 1.1 on the patched copy.

model-crc:
	$(MAKE) crc-preset-src
	$(PYTHON) tests/model/check_crc.py --model model/yapok_fe_model.py --release 1.0
	$(PYTHON) tests/model/check_crc.py --model $(CRC_PRESET_DIR)/model/yapok_fe_model.py --release 1.1
