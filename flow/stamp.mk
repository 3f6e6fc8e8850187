# content stamps
# a stage depends on the stamp of its scripts and settings, which is rewritten only when their content changes,
# so a fresh checkout or a touched file redoes nothing that is already built from the same content

.PHONY: FORCE
FORCE:

# each make writes its new stamp to a file of its own, because make signoff runs several makes that read the
# same stamps at once, and a shared file could be compared half written and taken for a change
%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(sort $(STAMP_FILES)) && echo '$(STAMP_TEXT)'; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs changed: $(notdir $@)"; fi
