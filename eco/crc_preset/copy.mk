# CRC PRESET COPY
# Release 1.1 of the final revision is built and simulated in a patched copy of the checkout.
# The copy is redone only when the hash of the copied files or of the patches changes. It is
# then written and patched in a staging folder, and only the files whose content differs are
# replaced, so that the date rules inside the copy redo only what changed. The copy's own
# build folder is kept.
CRC_PRESET_DIR     := $(or $(BUILD),build)/crc_preset
CRC_PRESET_STAGE   := $(CRC_PRESET_DIR).stage
CRC_PRESET_LIST    := $(CRC_PRESET_DIR).files
CRC_PRESET_HASH    := $(CRC_PRESET_DIR).sha1
CRC_PRESET_STAMP   := $(CRC_PRESET_DIR)/.source.sha1
CRC_PRESET_PATCHES := $(sort $(wildcard eco/crc_preset/*.patch))

.PHONY: crc-preset-src crc-preset-synth crc-preset-bench

# Tracked files as they stand in the working tree. Without .git, as in the sign-off's copy of
# the project, every file outside build/ is taken.
crc-preset-src:
	@test -n "$(CRC_PRESET_PATCHES)" || { echo "crc-preset-src: no patch in eco/crc_preset"; exit 1; }
	@mkdir -p $(CRC_PRESET_DIR)
	@if [ -e .git ]; then git ls-files -z; \
	  else find . \( -path ./build -o -path ./.git -o -name __pycache__ \) -prune -o -type f -print0 \
	    | sed -z 's|^\./||'; fi \
	  | while IFS= read -r -d '' file; do \
	      if [[ $$file != build/* ]] && [ -f "$$file" ]; then printf '%s\0' "$$file"; fi; \
	    done | sort -z > $(CRC_PRESET_LIST)
	@{ xargs -0 sha1sum < $(CRC_PRESET_LIST); sha1sum $(CRC_PRESET_PATCHES); } | sha1sum > $(CRC_PRESET_HASH)
	@if cmp -s $(CRC_PRESET_HASH) $(CRC_PRESET_STAMP); then \
	  echo "crc-preset-src: $(CRC_PRESET_DIR) is up to date"; exit 0; fi; \
	rm -f $(CRC_PRESET_STAMP); \
	rm -rf $(CRC_PRESET_STAGE); \
	mkdir -p $(CRC_PRESET_STAGE); \
	tar -c --null -T $(CRC_PRESET_LIST) -f - | tar -x -C $(CRC_PRESET_STAGE) -f -; \
	for patch in $(CRC_PRESET_PATCHES); do \
	  echo "crc-preset-src: applying $$patch"; \
	  patch -p1 -s -F0 -N --no-backup-if-mismatch -d $(CRC_PRESET_STAGE) < $$patch; \
	done; \
	changed=0; \
	while IFS= read -r -d '' file; do \
	  if ! cmp -s "$(CRC_PRESET_STAGE)/$$file" "$(CRC_PRESET_DIR)/$$file"; then \
	    mkdir -p "$$(dirname "$(CRC_PRESET_DIR)/$$file")"; \
	    cp "$(CRC_PRESET_STAGE)/$$file" "$(CRC_PRESET_DIR)/$$file"; \
	    changed=$$((changed + 1)); \
	  fi; \
	done < <(cd $(CRC_PRESET_STAGE) && find . -type f -print0); \
	while IFS= read -r -d '' file; do \
	  if [ ! -f "$(CRC_PRESET_STAGE)/$$file" ]; then rm -f "$(CRC_PRESET_DIR)/$$file"; changed=$$((changed + 1)); fi; \
	done < <(cd $(CRC_PRESET_DIR) && find . \( -path ./build -o -path ./.source.sha1 \) -prune -o -type f -print0); \
	rm -rf $(CRC_PRESET_STAGE); \
	cp $(CRC_PRESET_HASH) $(CRC_PRESET_STAMP); \
	echo "crc-preset-src: $(CRC_PRESET_DIR) written, $$changed files replaced or removed"

crc-preset-synth: crc-preset-src
	$(MAKE) -C $(CRC_PRESET_DIR) synth-crc BUILD=build

crc-preset-bench: crc-preset-src
	$(MAKE) -C $(CRC_PRESET_DIR) -f tools/sim.mk tb REVISION=crc
