MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 300
MODEL_THREADS := 4

.PHONY: model

model: $(MODEL_BUILD)/messages.log $(MODEL_BUILD)/pipeline.log

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run that finds an error, times out or crashes leaves no log behind
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $@.partial 2>&1 || { tail -n 30 $@.partial; echo "model $* failed"; exit 1; }
	grep -q "No error found" $@.partial
	mv $@.partial $@
	grep "states, " $@

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# the two runs share the thread budget, so they go one after the other
$(MODEL_BUILD)/pipeline.log: | $(MODEL_BUILD)/messages.log
