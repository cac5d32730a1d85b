# ============================================================================
# model.mk : reference model, test vectors and protocol models
# ============================================================================

# ----------------------------------------------------------- testbench cases
# Tables and probe pools that the testbench reads from tests/cases.

.PHONY: cases

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# ----------------------------------------------------------- protocol models
# Murphi models of the steal protocol and of the retire pipeline, checked by
# rumur outside CI.  Each run must end with no error inside the time limit.

MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_NAMES   := steal_messages retire_pipeline
MODEL_RUMUR   := rumur --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CC      := cc -O2 -mcx16
COMMA         := ,

.PHONY: model model-faults model-tools

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).pass)

# rumur comes from the Debian package of that name.
model-tools:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }

$(MODEL_BUILD)/%.pass: model/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rm -f $@
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	( time timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* ) > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $*: failed or ran out of time"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -A 2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1 | tee $@

# Planted faults.  Each applies a small edit to a copy of a model and must
# fail with the stated message.
# $(call model_fault,name,model,sed arguments,expected message)
define model_fault
	@mkdir -p $(MODEL_BUILD)/faults
	sed $(3) model/$(2).m > $(MODEL_BUILD)/faults/$(1).m
	! cmp -s model/$(2).m $(MODEL_BUILD)/faults/$(1).m
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/faults/$(1).c $(MODEL_BUILD)/faults/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/faults/$(1) $(MODEL_BUILD)/faults/$(1).c -lpthread
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/faults/$(1) > $(MODEL_BUILD)/faults/$(1).log 2>&1
	grep -q '$(4)' $(MODEL_BUILD)/faults/$(1).log
	@echo "fault $(1): failed as expected ($(4))"
endef

# epoch_off_by_one also drops a cover that a stuck head can no longer reach,
# so that the liveness failure is the one reported.
model-faults: | model-tools
	$(call model_fault,arbiter_regrants,steal_messages,-e 's/return victim != thief & !donating\[victim\];/return victim != thief;/',grant at a victim with an open grant)
	$(call model_fault,merge_prefers_second,steal_messages,-e 's/  if rob\[t\].a.value != MISS then/  if rob[t].b.value = MISS then/',merged result differs from the walk)
	$(call model_fault,victim_waits_for_entry,steal_messages,-e 's/^    grant\[l\].kind != NO_GRANT$$/    grant[l].kind != NO_GRANT \& (grant[l].kind = SPLIT | lane[l].level > 0)/',deadlock)
	$(call model_fault,half_split_again,steal_messages,-e 's/if !found & splittable(lane\[l\].walker\[w\]) then/if !found \& lane[l].walker[w].state = BUSY \& lane[l].walker[w].part != SECOND then/',each piece of work has exactly one owner)
	$(call model_fault,nowork_lost,steal_messages,-e '/^      release_walker(grant\[l\].thief);$$/d',a waiting thief has one open step)
	$(call model_fault,first_epoch_only,retire_pipeline,-e '/^              fetched.word.epoch_b = wrap_of(head) &$$/d',retire with a stale half)
	$(call model_fault,read_during_clear,retire_pipeline,-e 's/^    reading := rob_ready();/    reading := !clearing;/',retire of a tag not in flight)
	$(call model_fault,epoch_off_by_one,retire_pipeline,-e 's/  if t >= tag_of(h) then/  if t > tag_of(h) then/' -e '/^cover "FIFO holding two"/$(COMMA)/;$$/d',every state can drain)
	$(call model_fault,fifo_one_entry,retire_pipeline,-e 's/^  DEPTH:     3;/  DEPTH:     1;/' -e 's/fill >= 3/fill >= 1/',result input FIFO overflow)
	$(call model_fault,limit_one_over,retire_pipeline,-e 's/in_flight() < TAGS$$/in_flight() <= TAGS/',tag reused while in flight)
