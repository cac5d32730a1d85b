# ============================================================================
# formal.mk : lane walker and result reset proofs
# ============================================================================

FORMAL_BUILD   ?= $(BUILD)/formal
FORMAL_TIMEOUT ?= 1800
WALKER_PROOF   := $(PYTHON) tests/formal/walker_proof.py --timeout $(FORMAL_TIMEOUT)
RESULT_PROOF   := $(PYTHON) tests/formal/result_proof.py --timeout $(FORMAL_TIMEOUT)

.PHONY: formal-walker check-formal-walker-fault formal-result-reset check-formal-result-reset-fault

formal-walker:
	@$(WALKER_PROOF) --name $@ --out $(FORMAL_BUILD)/$@

check-formal-walker-fault:
	@$(WALKER_PROOF) --name $@ --fault --out $(FORMAL_BUILD)/$@

formal-result-reset:
	@$(RESULT_PROOF) --name $@ --out $(FORMAL_BUILD)/$@

check-formal-result-reset-fault:
	@$(RESULT_PROOF) --name $@ --fault --out $(FORMAL_BUILD)/$@
