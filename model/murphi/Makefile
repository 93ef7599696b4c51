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
# Each ordering rule is taken out of a copy of the model, and the copy must fail.
# The rule sequence of each trace is the directed test for that rule.
BROKEN = \
  messages:no_blockers:s/entries\[n\].blockers\[k\]\[s\] := (reads/entries[n].blockers[k][s] := false \& (reads/ \
  messages:merge_into_held:s/return found \& !entries\[e\].closed \& !entries\[e\].marked;/return found \& !entries[e].closed;/ \
  messages:no_predecessor:s/entries\[n\].pred_valid := found;/entries[n].pred_valid := false;/ \
  merge_pipe:drain_in_write_cycle:s/\& drainable(m, m.candidate) \& !m.reserved;/\& drainable(m, m.candidate);/ \
  merge_pipe:write_beside_read:s/k = lane_try | !(m.input\[k\].valid/true | !(m.input[k].valid/ \
  merge_pipe:merge_into_candidate:s/\& !(m.candidate_valid \& m.candidate = newest_hit\[lane_try\]);/\& true;/ \
  merge_pipe:hold_on_draining_entry:s/if any_hit\[l\] \& !(drain_grant \& drain_entry = newest_hit\[l\]) then/if any_hit[l] then/

counterexamples: | $(BUILD)
	@for item in $(BROKEN); do \
	  model=$${item%%:*}; rest=$${item#*:}; name=$${rest%%:*}; edit=$${rest#*:}; \
	  sed "$$edit" $$model.m > $(BUILD)/$$name.m; \
	  if cmp -s $$model.m $(BUILD)/$$name.m; then echo "$$name: edit did not apply"; exit 1; fi; \
	  rumur $(RUMUR_FLAGS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m > /dev/null || exit 1; \
	  cc $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  if timeout 300 $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then echo "$$name: no counterexample"; exit 1; fi; \
	  echo "== $$name"; grep -A2 "error trace for" $(BUILD)/$$name.log | tail -1; \
	  grep "^Rule" $(BUILD)/$$name.log | sed 's/ fired\.//'; \
	done

clean:
	rm -rf $(BUILD)

.PHONY: all counterexamples clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%
