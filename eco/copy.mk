# PATCHED COPIES
# A later release of the final revision is built and simulated in a patched copy of the
# checkout. A copy is redone only when the hash of the copied files or of its patches changes.
# It is then written and patched in a staging folder, and only the files whose content
# differs are replaced, so that the date rules inside the copy redo only what changed. The
# copy's own build folder is kept.
#   $(call patched_copy,folder,patches)
# Tracked files are taken as they stand in the working tree. Without .git, as in the
# sign-off's copy of the project, every file outside build/ is taken.
define patched_copy
	@test -n "$(2)" || { echo "$@: no patch for $(1)"; exit 1; }
	@mkdir -p $(1)
	@if [ -e .git ]; then git ls-files -z; \
	  else find . \( -path ./build -o -path ./.git -o -name __pycache__ \) -prune -o -type f -print0 \
	    | sed -z 's|^\./||'; fi \
	  | while IFS= read -r -d '' file; do \
	      if [[ $$file != build/* ]] && [ -f "$$file" ]; then printf '%s\0' "$$file"; fi; \
	    done | sort -z > $(1).files
	@{ xargs -0 sha1sum < $(1).files; sha1sum $(2); } | sha1sum > $(1).sha1
	@if cmp -s $(1).sha1 $(1)/.source.sha1; then \
	  echo "$@: $(1) is up to date"; exit 0; fi; \
	rm -f $(1)/.source.sha1; \
	rm -rf $(1).stage; \
	mkdir -p $(1).stage; \
	tar -c --null -T $(1).files -f - | tar -x -C $(1).stage -f -; \
	for patch in $(2); do \
	  echo "$@: applying $$patch"; \
	  patch -p1 -s -F0 -N --no-backup-if-mismatch -d $(1).stage < $$patch; \
	done; \
	changed=0; \
	while IFS= read -r -d '' file; do \
	  if ! cmp -s "$(1).stage/$$file" "$(1)/$$file"; then \
	    mkdir -p "$$(dirname "$(1)/$$file")"; \
	    cp "$(1).stage/$$file" "$(1)/$$file"; \
	    changed=$$((changed + 1)); \
	  fi; \
	done < <(cd $(1).stage && find . -type f -print0); \
	while IFS= read -r -d '' file; do \
	  if [ ! -f "$(1).stage/$$file" ]; then rm -f "$(1)/$$file"; changed=$$((changed + 1)); fi; \
	done < <(cd $(1) && find . \( -path ./build -o -path ./.source.sha1 \) -prune -o -type f -print0); \
	rm -rf $(1).stage; \
	cp $(1).sha1 $(1)/.source.sha1; \
	echo "$@: $(1) written, $$changed files replaced or removed"
endef
