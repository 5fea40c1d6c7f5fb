# B0 revision: the frozen RTL with the ECO patch applied, in a copy

# Keep the including Makefile's default goal, wherever this file is included
eco_default_goal := $(.DEFAULT_GOAL)

B0_RTL ?= build/b0/rtl
$(if $(filter rtl rtl/ ./rtl ./rtl/,$(B0_RTL)),$(error B0_RTL must not be the frozen rtl/ folder))
B0_PATCH := eco/b0_rtl.patch
FROZEN_RTL := $(sort $(wildcard rtl/*))
B0_RTL_FILES = $(addprefix $(B0_RTL)/,$(notdir $(FROZEN_RTL)))
patch_version := $(shell patch --version 2>/dev/null | head -1)

.PHONY: rtl-b0 check-rtl-b0

rtl-b0: $(B0_RTL)/.applied

$(B0_RTL).hash: FORCE
	$(call hash_inputs,$(FROZEN_RTL) $(B0_PATCH),$(patch_version))

# The patch must apply exactly as written. Any offset or fuzz means the frozen RTL is not what the patch was
# made on, so the run stops and leaves no copy.
$(B0_RTL)/.applied: $(B0_RTL).hash
	rm -rf $(B0_RTL) $(B0_RTL).new
	mkdir -p $(B0_RTL).new
	cp -R rtl/. $(B0_RTL).new/
	patch -p2 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- -d $(B0_RTL).new < $(B0_PATCH) > $(B0_RTL).log 2>&1 \
	  || { cat $(B0_RTL).log; echo "rtl-b0: $(B0_PATCH) does not apply"; rm -rf $(B0_RTL).new; exit 1; }
	@if grep -v "^patching file " $(B0_RTL).log; then \
	  echo "rtl-b0: $(B0_PATCH) applies only with offset or fuzz"; rm -rf $(B0_RTL).new; exit 1; fi
	mv $(B0_RTL).new $(B0_RTL)
	touch $@

# Without SCRUB_B0 the patched copy must build as the frozen RTL: both are preprocessed file by file,
# comments and blank lines dropped, and compared. With SCRUB_B0 at least one file must differ, or the
# define is misspelt in the patch.
B0_CHECK ?= build/b0/check_rtl
preprocess = verilator -E -P $(2) $(1) > $(3) || { echo "check-rtl-b0: cannot preprocess $(1)"; exit 1; }

check-rtl-b0: $(B0_RTL)/.applied
	@rm -rf $(B0_CHECK)
	@mkdir -p $(B0_CHECK)/frozen $(B0_CHECK)/a0 $(B0_CHECK)/b0
	@ls $(B0_RTL) > $(B0_CHECK)/patched_files.txt
	@ls rtl > $(B0_CHECK)/frozen_files.txt
	@diff $(B0_CHECK)/frozen_files.txt $(B0_CHECK)/patched_files.txt \
	  || { echo "check-rtl-b0: FAIL, the patched copy has other files than rtl/"; exit 1; }
	@for file in $(notdir $(filter %.v %.sv,$(FROZEN_RTL))); do \
	  $(call preprocess,rtl/$$file,,$(B0_CHECK)/frozen/$$file); \
	  $(call preprocess,$(B0_RTL)/$$file,,$(B0_CHECK)/a0/$$file); \
	  $(call preprocess,$(B0_RTL)/$$file,+define+SCRUB_B0,$(B0_CHECK)/b0/$$file); \
	done
	@diff -r -u $(B0_CHECK)/frozen $(B0_CHECK)/a0 > $(B0_CHECK)/a0.diff; status=$$?; \
	  if [ $$status -ne 0 ]; then cat $(B0_CHECK)/a0.diff; echo "check-rtl-b0: FAIL, without SCRUB_B0 the patched RTL differs from the frozen RTL"; exit 1; fi
	@diff -r -q $(B0_CHECK)/frozen $(B0_CHECK)/b0; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "check-rtl-b0: FAIL, SCRUB_B0 changes nothing"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "check-rtl-b0: FAIL, cannot compare"; exit 1; fi
	@echo "check-rtl-b0: PASS, $(words $(filter %.v %.sv,$(FROZEN_RTL))) files equal to the frozen RTL without SCRUB_B0"

.DEFAULT_GOAL := $(eco_default_goal)
