# Release 3.0, rebuilt as it was
# Release 3.0 is built whole from its own commit in a folder of its own, as release 2.0 is, and
# its final DEF is held to that of the release.
REL30_COMMIT := abad33188806dc7f5d0240230d466a6c0ca0d253
REL30_DIR := build/release-3.0
REL30_SRC := $(REL30_DIR)/src
REL30_DEF := $(REL30_SRC)/build/flow/final.def
# the final DEF of the eleventh whole run and of release 3.0's release run (runs/2026-12-24-release-3.0.rst)
REL30_DEF_SHA256 := d4caaee3083e1965a301bf95370c190af74c907de3ef0ca6bfaa0573246f0998
release30 = env -u CLK_PERIOD_PS -u HCE_VARIANT GIT_DIR=$(REPO_GIT_DIR) $(MAKE) --no-print-directory -C $(REL30_SRC) \
    FLOW_CPUS=$(FLOW_CPUS) FLOW_THREADS=$(FLOW_THREADS)

# $(call release30_compare,DEF,SHA256)
release30_compare = ( test -f $(1) || { echo "release-3.0: FAIL, $(1) is missing"; exit 1; }; \
    hash=$$(sha256sum $(1) | cut -d ' ' -f 1); echo "release-3.0: final DEF $(1) sha256 $$hash"; \
    if test -n "$$hash" && test "$$hash" = "$(2)"; then echo "release-3.0: PASS, the final DEF of release 3.0"; \
    else echo "release-3.0: FAIL, release 3.0 has $(2)"; exit 1; fi )

.PHONY: release-3.0 release-3.0-selftest

$(REL30_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(REL30_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Extracted with the time of extraction, so that the released tree's stages see the sources as
# older than all they have built, and extracted again only for a new commit.
$(REL30_DIR)/src.stamp: $(REL30_DIR)/commit
	rm -rf $(REL30_SRC)
	mkdir -p $(REL30_SRC)
	git archive $(REL30_COMMIT) | tar -x -m -C $(REL30_SRC)
	touch $@

release-3.0: $(REL30_DIR)/src.stamp
	$(release30) build/flow/final.def
	@$(call release30_compare,$(REL30_DEF),$(REL30_DEF_SHA256))

# The reference with its last digit changed must fail, as must a missing DEF. The release's own
# reference must pass, so that a comparison failing on everything is caught too.
release-3.0-selftest:
	@test -f $(REL30_DEF) || { echo "release-3.0-selftest: $(REL30_DEF) is missing, run make release-3.0 first"; exit 1; }
	@$(call release30_compare,$(REL30_DEF),$(REL30_DEF_SHA256))
	@wrong=$$(echo $(REL30_DEF_SHA256) | sed 's/0$$/1/;t;s/.$$/0/'); echo "release-3.0-selftest: reference $$wrong"; \
	    ! $(call release30_compare,$(REL30_DEF),$$wrong)
	@rm -rf $(REL30_DIR)/selftest
	@! $(call release30_compare,$(REL30_DIR)/selftest/final.def,$(REL30_DEF_SHA256))
	@echo "release-3.0-selftest passed: the comparison failed on a reference one digit off and on a missing DEF"
