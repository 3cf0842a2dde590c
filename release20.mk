# Release 2.0, rebuilt as it was
# Release 2.0 is built whole from its own commit in a folder of its own, as releases 1.2 and 1.3
# are, and its final DEF is held to that of the release.
REL20_COMMIT := 2b5b4b62bc9622b5e64c23c28367faffc1076b57
REL20_DIR := build/release-2.0
REL20_SRC := $(REL20_DIR)/src
REL20_DEF := $(REL20_SRC)/build/flow/final.def
# the final DEF of release 2.0 in the record of its rebuild (runs/2026-12-23-release-2.0-rebuild.rst)
REL20_DEF_SHA256 := 599275e75626dd0fbc3bc6b2ca13ebfa479aaafdf378d08d8039dae6fe359210
release20 = env -u CLK_PERIOD_PS GIT_DIR=$(REPO_GIT_DIR) $(MAKE) --no-print-directory -C $(REL20_SRC) \
    FLOW_CPUS=$(FLOW_CPUS) FLOW_THREADS=$(FLOW_THREADS)

# $(call release20_compare,DEF,SHA256)
release20_compare = ( test -f $(1) || { echo "release-2.0: FAIL, $(1) is missing"; exit 1; }; \
    hash=$$(sha256sum $(1) | cut -d ' ' -f 1); echo "release-2.0: final DEF $(1) sha256 $$hash"; \
    if test -n "$$hash" && test "$$hash" = "$(2)"; then echo "release-2.0: PASS, the final DEF of release 2.0"; \
    else echo "release-2.0: FAIL, release 2.0 has $(2)"; exit 1; fi )

.PHONY: release-2.0 release-2.0-selftest

$(REL20_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(REL20_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Extracted with the time of extraction, so that the released tree's stages see the sources as
# older than all they have built, and extracted again only for a new commit.
$(REL20_DIR)/src.stamp: $(REL20_DIR)/commit
	rm -rf $(REL20_SRC)
	mkdir -p $(REL20_SRC)
	git archive $(REL20_COMMIT) | tar -x -m -C $(REL20_SRC)
	touch $@

release-2.0: $(REL20_DIR)/src.stamp
	$(release20) build/flow/final.def
	@$(call release20_compare,$(REL20_DEF),$(REL20_DEF_SHA256))

# The reference with its last digit changed must fail, as must a missing DEF. The release's own
# reference must pass, so that a comparison failing on everything is caught too.
release-2.0-selftest:
	@test -f $(REL20_DEF) || { echo "release-2.0-selftest: $(REL20_DEF) is missing, run make release-2.0 first"; exit 1; }
	@$(call release20_compare,$(REL20_DEF),$(REL20_DEF_SHA256))
	@wrong=$$(echo $(REL20_DEF_SHA256) | sed 's/0$$/1/;t;s/.$$/0/'); echo "release-2.0-selftest: reference $$wrong"; \
	    ! $(call release20_compare,$(REL20_DEF),$$wrong)
	@rm -rf $(REL20_DIR)/selftest
	@! $(call release20_compare,$(REL20_DIR)/selftest/final.def,$(REL20_DEF_SHA256))
	@echo "release-2.0-selftest passed: the comparison failed on a reference one digit off and on a missing DEF"
