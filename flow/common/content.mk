# Content stamps for make

# Each stage depends on stamps of its inputs instead of the inputs, and a
# stamp is rewritten only when the content that it stands for changes. A new
# checkout lays every source file anew, so make's date order alone would
# rebuild every routed stage. The stamps live under build/, which keeps its
# dates from one checkout to the next.
STAMPS := build/stamps

# Stamp of each file
# $(call content,FILES) names the stamps of FILES.
content = $(patsubst %,$(STAMPS)/%.sha,$(1))

$(STAMPS)/%.sha: % FORCE_CONTENT
	@mkdir -p $(@D)
	@sha256sum $< | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Stamp of a stage's settings
# A stage's settings are the environment variables that its scripts read,
# taken from make's variables of the same names. Thread counts are left out,
# so that a stage run on more cores does not start the flow again.
# $(call settings,STAGE,SCRIPTS) names the stamp and
# $(eval $(call settings_rule,STAGE,SCRIPTS,NAMES)) makes it, leaving out
# NAMES, which the stage's rule sets itself.
settings = $(STAMPS)/$(1).settings
settings_names = $(filter-out %_THREADS $(2),$(sort $(patsubst env(%),%,$(shell grep -oh 'env([A-Za-z_0-9]*)' $(1)))))

define settings_rule
$(STAMPS)/$(1).settings: FORCE_CONTENT
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach name,$(call settings_names,$(2),$(3)),'$(name)=$$($(name))') > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE_CONTENT
