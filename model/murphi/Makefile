BUILD ?= ../../build/murphi
RUMUR_FLAGS = --threads 2 --deadlock-detection stuck
CFLAGS = -O2 -mcx16

MODELS = messages merge_pipe

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error, so a failed check stops make
$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@ 2>&1 || { tail -60 $@; rm -f $@; exit 1; }
	tail -4 $@

# COUNTEREXAMPLES
# Each ordering rule is taken out of a copy of a model, and the copy must fail.
# The rule sequence of each trace is the directed test for that rule.
counterexamples: | $(BUILD)
	@set -e
	while IFS='|' read -r model name edit; do
	  sed "$$edit" $$model.m > $(BUILD)/$$model-$$name.m
	  if cmp -s $$model.m $(BUILD)/$$model-$$name.m; then echo "$$name: edit did not apply"; exit 1; fi
	  rumur $(RUMUR_FLAGS) --output $(BUILD)/$$model-$$name.c $(BUILD)/$$model-$$name.m > /dev/null
	  cc $(CFLAGS) -o $(BUILD)/$$model-$$name $(BUILD)/$$model-$$name.c -lpthread
	  if timeout 300 $(BUILD)/$$model-$$name > $(BUILD)/$$model-$$name.log 2>&1; then echo "$$name: no counterexample"; exit 1; fi
	  echo "== $$model without $$name"
	  grep -A2 "error trace for" $(BUILD)/$$model-$$name.log | tail -1
	  grep "^Rule\|^Startstate" $(BUILD)/$$model-$$name.log | sed 's/ fired\.//' | uniq -c
	done <<'LIST'
	messages|blockers|s/entries\[n\].blockers\[k\]\[s\] := (reads/entries[n].blockers[k][s] := false \& (reads/
	messages|held_entry_closed|s/return found \& !entries\[e\].closed \& !entries\[e\].marked;/return found \& !entries[e].closed;/
	messages|predecessor|s/entries\[n\].pred_valid := found;/entries[n].pred_valid := false;/
	merge_pipe|reserved_write_cycle|s/candidate_ok := m.present_valid \& !m.reserved;/candidate_ok := m.present_valid;/
	merge_pipe|write_waits_for_read|s/k = lane_try | !(m.input\[k\].valid/true | !(m.input[k].valid/
	merge_pipe|candidate_closed|s/ \& !(m.present_valid \& m.present = newest_hit\[lane_try\]);/;/
	merge_pipe|draining_entry_not_held|s/if any_hit\[l\] \& !(drain_grant \& drain_entry = newest_hit\[l\]) then/if any_hit[l] then/
	merge_pipe|candidate_left_out|s/ \& !(m.present_valid \& m.present = \([ef]\)) then/ then/
	merge_pipe|write_bypass|s/bypass_hit := m.apply.valid \& m.apply.line = m.input\[l\].line;/bypass_hit := false;/
	LIST

clean:
	rm -rf $(BUILD)

.ONESHELL:
.PHONY: all counterexamples clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%
