# ----------------------------------------------------------------------------
# formal.mk    pose commit proof, cover and seeded faults
# ----------------------------------------------------------------------------

FORMAL_SBY     := tests/formal/pose_commit.sby
FORMAL_SOURCES := $(FORMAL_SBY) rtl/pwu_pose_intake.sv rtl/pwu_plane_seq.sv \
                  tests/formal/pose_commit_check.sv tests/formal/coef_beats_check.sv \
                  tests/formal/pose_commit_formal.sv
FORMAL_TOOL    ?= sby

# The proof file names this folder for the seeded copies
FORMAL_DIR     := build/formal

# formal_run TASK: one task of the proof file in its own folder, its summary
# printed and its status left in TASK.status
define formal_run
rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR); \
  $(FORMAL_TOOL) -f -d $(FORMAL_DIR)/$(1) $(FORMAL_SBY) $(1) > $(FORMAL_DIR)/$(1).log 2>&1; \
  echo $$? > $(FORMAL_DIR)/$(1).status; \
  grep -E 'summary: |DONE' $(FORMAL_DIR)/$(1).log | sed 's/^SBY *[0-9:]* //'
endef

# formal_seeded_check ORIGINAL COPY: the edit must change exactly one line
define formal_seeded_check
changed=$$(diff $(1) $(2) | grep -c '^>'); \
  if [ "$$changed" != 1 ]; then echo "the seeded edit changed $$changed lines, not 1"; exit 1; fi; \
  diff $(1) $(2) | grep '^[<>]' || true
endef

# formal_failed TASK: the proof of the seeded copy must fail on an assertion
define formal_failed
if [ "$$(cat $(FORMAL_DIR)/$(1).status)" = 2 ] && grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/$(1).log \
    && grep -q 'failed assertion' $(FORMAL_DIR)/$(1).log; then \
  echo "fault seen, as it must be"; \
else \
  echo "the seeded fault was not seen"; exit 1; \
fi
endef

.PHONY: formal formal-prove formal-cover formal-broken formal-broken-pose formal-broken-beats

formal: formal-prove formal-cover

# ============================================================================
# Proof and cover of the pose intake and plane sequencer
# ============================================================================

# Only a proved result passes. An undecided proof, a time-out or an error
# fails the target.
formal-prove: $(FORMAL_SOURCES)
	@echo "proof of the pose commit and coefficient beat rules"
	@$(call formal_run,prove)
	@test "$$(cat $(FORMAL_DIR)/prove.status)" = 0 && grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/prove.log

# Every cover statement must be reached
formal-cover: $(FORMAL_SOURCES)
	@echo "cover of the pose commit and coefficient beat cases"
	@$(call formal_run,cover)
	@echo "$$(grep -c '^ *reached cover statement' $(FORMAL_DIR)/cover/PASS 2>/dev/null) cover statements reached"
	@test "$$(cat $(FORMAL_DIR)/cover.status)" = 0 && grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/cover.log \
	  && ! grep -q 'unreached cover' $(FORMAL_DIR)/cover.log

# ============================================================================
# Seeded faults
# ============================================================================

formal-broken: formal-broken-pose formal-broken-beats

# A copy of the pose intake in which a plane start in the commit cycle of a
# new update, with an older one ready, clears the ready buffer. The new update
# is then taken with the start instead of staying ready.
FORMAL_SEEDED := $(FORMAL_DIR)/fault/pwu_pose_intake.sv

formal-broken-pose: $(FORMAL_SOURCES)
	@mkdir -p $(dir $(FORMAL_SEEDED))
	@sed 's/^\(    end else if (commit_pending\)) begin$$/\1 \&\& !(take \&\& ready_valid)) begin/' \
	  rtl/pwu_pose_intake.sv > $(FORMAL_SEEDED)
	@$(call formal_seeded_check,rtl/pwu_pose_intake.sv,$(FORMAL_SEEDED))
	@$(call formal_run,seeded)
	@$(call formal_failed,seeded)

# A copy of the plane sequencer that sends beats 1 to 3 from the ready buffer
# instead of the hold register, so a commit during the beats changes them.
FORMAL_SEEDED_BEATS := $(FORMAL_DIR)/fault_beats/pwu_plane_seq.sv

formal-broken-beats: $(FORMAL_SOURCES)
	@mkdir -p $(dir $(FORMAL_SEEDED_BEATS))
	@sed 's/^\(        coef_data <= \)coef_hold\[0\];$$/\1ready_coef[64*coef_beat +: 64];/' \
	  rtl/pwu_plane_seq.sv > $(FORMAL_SEEDED_BEATS)
	@$(call formal_seeded_check,rtl/pwu_plane_seq.sv,$(FORMAL_SEEDED_BEATS))
	@$(call formal_run,seeded_beats)
	@$(call formal_failed,seeded_beats)
