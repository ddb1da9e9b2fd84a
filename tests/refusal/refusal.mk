# The sender's refusal case on a scratch copy of the bench whose far end never NACKs when its
# broadcast room returns. With the port's replay timeout off nothing then brings the refused
# broadcast back, so refusal_as_sender_recovers must fail there; the receiver's case, which
# judges the port's own rule, must still pass.
REFUSAL := $(BUILD)/refusal
REFUSAL_BENCH := $(REFUSAL)/old_rule/bench/bench/obj/bench

.PHONY: refusal-old-rule

refusal-old-rule:
	$(PYTHON) scripts/scratch_bench.py --dir $(REFUSAL)/old_rule --jobs $(THREADS) \
	  --edit tb/sfe_far_end.sv=tests/refusal/no_room_nack.sed
	$(REFUSAL_BENCH) +test=refusal > $(REFUSAL)/old_rule.log 2>&1 || true
	@grep -E '^MISS|^refusal as|^BENCH' $(REFUSAL)/old_rule.log
	@grep -q '^MISS refusal_as_sender_recovers' $(REFUSAL)/old_rule.log
	@! grep -q '^MISS refusal_as_receiver' $(REFUSAL)/old_rule.log
	@grep '^BENCH' $(REFUSAL)/old_rule.log | tail -n 1 | grep -qx 'BENCH FAIL'
