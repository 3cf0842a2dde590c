# Release 2.1, rebuilt as it was
# Release 2.1 is built whole from its own commit in a folder of its own, as release 2.0 is, and
# its final DEF is held to that of the release.
REL21_COMMIT := 3b124d80e8e78b170e2e9558a00c4489ae963d15
REL21_DIR := build/release-2.1
REL21_SRC := $(REL21_DIR)/src
REL21_DEF := $(REL21_SRC)/build/flow/final.def
# the final DEF of the ninth whole run and of release 2.1's release run (runs/2026-12-24-release-2.1-rebuild.rst)
REL21_DEF_SHA256 := b19ec8f06b2a6350dfeda0b4bb0c08ae901a586cd0e2ab6db33e52acbaeaec1f
release21 = env -u CLK_PERIOD_PS GIT_DIR=$(REPO_GIT_DIR) $(MAKE) --no-print-directory -C $(REL21_SRC) \
    FLOW_CPUS=$(FLOW_CPUS) FLOW_THREADS=$(FLOW_THREADS)

# $(call release21_compare,DEF,SHA256)
release21_compare = ( test -f $(1) || { echo "release-2.1: FAIL, $(1) is missing"; exit 1; }; \
    hash=$$(sha256sum $(1) | cut -d ' ' -f 1); echo "release-2.1: final DEF $(1) sha256 $$hash"; \
    if test -n "$$hash" && test "$$hash" = "$(2)"; then echo "release-2.1: PASS, the final DEF of release 2.1"; \
    else echo "release-2.1: FAIL, release 2.1 has $(2)"; exit 1; fi )

.PHONY: release-2.1 release-2.1-selftest

$(REL21_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(REL21_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Extracted with the time of extraction, so that the released tree's stages see the sources as
# older than all they have built, and extracted again only for a new commit.
$(REL21_DIR)/src.stamp: $(REL21_DIR)/commit
	rm -rf $(REL21_SRC)
	mkdir -p $(REL21_SRC)
	git archive $(REL21_COMMIT) | tar -x -m -C $(REL21_SRC)
	touch $@

release-2.1: $(REL21_DIR)/src.stamp
	$(release21) build/flow/final.def
	@$(call release21_compare,$(REL21_DEF),$(REL21_DEF_SHA256))

# The reference with its last digit changed must fail, as must a missing DEF. The release's own
# reference must pass, so that a comparison failing on everything is caught too.
release-2.1-selftest:
	@test -f $(REL21_DEF) || { echo "release-2.1-selftest: $(REL21_DEF) is missing, run make release-2.1 first"; exit 1; }
	@$(call release21_compare,$(REL21_DEF),$(REL21_DEF_SHA256))
	@wrong=$$(echo $(REL21_DEF_SHA256) | sed 's/0$$/1/;t;s/.$$/0/'); echo "release-2.1-selftest: reference $$wrong"; \
	    ! $(call release21_compare,$(REL21_DEF),$$wrong)
	@rm -rf $(REL21_DIR)/selftest
	@! $(call release21_compare,$(REL21_DIR)/selftest/final.def,$(REL21_DEF_SHA256))
	@echo "release-2.1-selftest passed: the comparison failed on a reference one digit off and on a missing DEF"
