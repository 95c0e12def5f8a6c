# Proofs that the surviving mutants which no port, macro access or register shows change nothing that the
# top uses, each seen to fail on a copy with the change inverted.

PROOF_DIR ?= build/checks/mutant_proofs
PROOF_CASES := tests/cases/mutants
MUTANT_PROOFS := set_control_read_half window_job_zone window_issue_valid march_fail

.PHONY: prove-mutants prove-mutants-fails

# Each proof reads a copy of one RTL file with its patch applied
define proof_copies
	rm -rf $(PROOF_DIR)/$(1)
	mkdir -p $(PROOF_DIR)/$(1)
	cp $(PROOF_CASES)/mutants.sby $(PROOF_CASES)/hacc_clock_gate_open.sv $(PROOF_DIR)/$(1)
	for task in $(2); do \
	  mkdir -p $(PROOF_DIR)/$(1)/$$task/rtl; \
	  file=$$(sed -n 's|^+++ b/||p' $(PROOF_CASES)/$$task.patch); \
	  cp $$file $(PROOF_DIR)/$(1)/$$task/rtl/; \
	  patch -s -d $(PROOF_DIR)/$(1)/$$task -p1 < $(PROOF_CASES)/$$task.patch || exit 1; \
	done
endef

# PROVED EQUAL WHERE THE TOP USES THEM
prove-mutants:
	$(call proof_copies,good,$(MUTANT_PROOFS))
	cd $(PROOF_DIR)/good && timeout 600 sby -j 4 -f mutants.sby $(MUTANT_PROOFS) > sby.log 2>&1; \
	  status=$$?; grep 'DONE' sby.log; exit $$status
	for task in $(MUTANT_PROOFS); do \
	  grep -q '^PASS ' $(PROOF_DIR)/good/mutants_$$task/status || { echo "proof $$task did not pass"; exit 1; }; \
	done

# The same proofs with the change inverted must each end with a counterexample
prove-mutants-fails:
	$(call proof_copies,bad,$(MUTANT_PROOFS:%=%_bad))
	cd $(PROOF_DIR)/bad && timeout 600 sby -j 4 -f mutants.sby $(MUTANT_PROOFS:%=%_bad) > sby.log 2>&1; \
	  grep 'DONE' sby.log
	for task in $(MUTANT_PROOFS:%=%_bad); do \
	  grep -q '^FAIL ' $(PROOF_DIR)/bad/mutants_$$task/status || { echo "proof $$task did not fail"; exit 1; }; \
	done
