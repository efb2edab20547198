# Murphi models of the context switch and the per-core SRAM pipeline

BUILD := $(abspath ../build/model)
RUMUR ?= rumur
THREADS ?= 2
# The switch model's liveness check runs on one thread and took over five
# minutes on a loaded machine, so a model is cut off only after half an hour
TIME_LIMIT ?= 1800
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --colour off

MODELS := switch pipeline

.PHONY: all model $(MODELS) counterexamples clean rumur
.SECONDARY:

all model: $(MODELS)

rumur:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: apt-get install rumur"; exit 1; }

$(BUILD):
	mkdir -p $@

# verifiers
$(BUILD)/%.c: %.m | rumur $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 and says so within the time
# limit. timeout exits 124 when the limit cuts a run short.
$(MODELS): %: rumur $(BUILD)/%
	@echo "checking $@"
	@timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	 if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	   grep -v "explored in\|liveness constraints" $(BUILD)/$@.log | tail -n 60; \
	   if [ $$status -eq 124 ]; then echo "$@: cut off at $(TIME_LIMIT) s"; fi; \
	   echo "$@: FAILED, log in $(BUILD)/$@.log"; exit 1; \
	 fi
	@grep "states, .* rules fired" $(BUILD)/$@.log | sed "s/^[[:space:]]*/$@: /"

# Each rule constant of a model set false must make its verifier fail.
# UNSHOWN lists the rules that the model can no longer show, each with its
# reason in doc/models.rst (Variants without a counterexample). Their
# variants must run to the end without an error, so that a model change
# that shows one again is noticed and the list is kept up to date.
UNSHOWN := pipeline_SELECT_CHECKS_SUMMARY

counterexamples: rumur | $(BUILD)
	@mkdir -p $(BUILD)/counterexamples
	@failed=0; \
	 for model in $(MODELS); do \
	   for rule in $$(sed -n "s/^  \([A-Z_]*\) : true;$$/\1/p" $$model.m); do \
	     name=$(BUILD)/counterexamples/$${model}_$$rule; \
	     sed "s/^  $$rule : true;$$/  $$rule : false;/" $$model.m > $$name.m; \
	     $(RUMUR) $(RUMUR_FLAGS) --output $$name.c $$name.m && \
	     $(CC) $(CFLAGS) -o $$name $$name.c -lpthread || exit 1; \
	     timeout $(TIME_LIMIT) $$name > $$name.log 2>&1; status=$$?; \
	     found=$$(grep -A2 "error trace for the error" $$name.log | sed -n "3s/^[[:space:]]*//p"); \
	     case " $(UNSHOWN) " in \
	       *" $${model}_$$rule "*) \
	         if [ $$status -eq 0 ] && grep -q "No error found" $$name.log; then \
	           echo "$$model $$rule: no counterexample, as listed"; \
	         else \
	           echo "$$model $$rule: listed as unshown, but the run ended with exit $$status $$found"; failed=1; \
	         fi ;; \
	       *) \
	         if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ -n "$$found" ]; then \
	           echo "$$model $$rule: $$found"; \
	         else \
	           echo "$$model $$rule: no counterexample (exit $$status)"; failed=1; \
	         fi ;; \
	     esac; \
	   done; \
	 done; \
	 test $$failed -eq 0

clean:
	rm -rf $(BUILD)
