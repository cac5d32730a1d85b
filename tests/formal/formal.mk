# ============================================================================
# formal.mk : walker read-stage proof of the lane
# ============================================================================

FORMAL_BUILD   ?= $(BUILD)/formal
FORMAL_TIMEOUT ?= 1800
WALKER_PROOF   := $(PYTHON) tests/formal/walker_proof.py --timeout $(FORMAL_TIMEOUT)

.PHONY: formal-walker check-formal-walker-fault

formal-walker:
	@$(WALKER_PROOF) --name $@ --out $(FORMAL_BUILD)/$@

check-formal-walker-fault:
	@$(WALKER_PROOF) --name $@ --fault --out $(FORMAL_BUILD)/$@
