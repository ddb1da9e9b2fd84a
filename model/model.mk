# protocol models; needs the Debian package rumur
MODEL_DIR ?= $(BUILD)/model
MODEL_LIMIT ?= 300

# Each variant clears one decision and must fail with the given message.
# Variants that stop at an assertion run on one thread, so that their
# counterexample is the same on every run; the others use four.
fix_off = -e 's/^  FIX_$(1) : true;/  FIX_$(1) : false;/'
table_two = -e 's/^  TABLE_SIZE : 4;/  TABLE_SIZE : 2;/'

# The link model with faults is checked from each start state in a run of its
# own, so that each run stays within the time limit.
power_up = -e '/^startstate "running link"/,/^end;/d'
running = -e '/^startstate "power-up"/,/^end;/d'

# TIMEOUT = 0, FCT_IDLE = 0 and no line fault, with two broadcasts
timeout_off = -e 's/^  TIMEOUT_ON : true;/  TIMEOUT_ON : false;/' \
  -e 's/^  FCT_IDLE_ON : true;/  FCT_IDLE_ON : false;/' \
  -e 's/^  FAULTS : 1;/  FAULTS : 0;/' \
  -e 's/^  BROADCASTS : 1;/  BROADCASTS : 2;/'
link_stall = liveness property "every frame ends delivered, or lost at a restart" violated

MODEL_RUNS :=

# name, model, sed edits, threads, expected outcome
define model_run
MODEL_RUNS += $(MODEL_DIR)/$(1).pass

$(MODEL_DIR)/$(1).pass: $(call src,model/$(2).m) $(call src,model/model.mk)
	@command -v rumur > /dev/null || { echo "model: rumur is missing (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	rm -f $$@
	@set -- $(3); while [ $$$$# -ge 2 ]; do \
	  sed "$$$$1" "$$$$2" model/$(2).m | cmp -s - model/$(2).m && { echo "$(1): sed edit $$$$2 changes nothing"; exit 1; }; \
	  shift 2; \
	done
	sed -e '' $(3) model/$(2).m > $(MODEL_DIR)/$(1).m
	rumur --threads $(4) --deadlock-detection off --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; echo "exit $$$$?" >> $(MODEL_DIR)/$(1).log
	@grep -E 'states, .* rules fired' $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*/$(1): /'
	@if [ '$(5)' = pass ]; then \
	  grep -q '^exit 0$$$$' $(MODEL_DIR)/$(1).log && grep -q 'No error found' $(MODEL_DIR)/$(1).log; \
	else \
	  grep -q '^exit 1$$$$' $(MODEL_DIR)/$(1).log && grep -q '$(5)' $(MODEL_DIR)/$(1).log; \
	fi || { echo "$(1): expected '$(5)', see $(MODEL_DIR)/$(1).log"; exit 1; }
	touch $$@
endef

$(eval $(call model_run,link,link,$(power_up),4,pass))
$(eval $(call model_run,link-running,link,$(running),4,pass))
$(eval $(call model_run,link-table-two,link,$(table_two) $(power_up),4,pass))
$(eval $(call model_run,link-table-two-running,link,$(table_two) $(running),4,pass))
$(eval $(call model_run,link-timeout-off,link,$(timeout_off),4,pass))
$(eval $(call model_run,link-timeout-off-no-room-nack,link,$(timeout_off) $(call fix_off,ROOM_NACK),4,$(link_stall)))
$(eval $(call model_run,link-timeout-off-no-moving-word,link,$(timeout_off) $(call fix_off,MOVING_WORD),4,$(link_stall)))
$(eval $(call model_run,link-no-replay-hold,link,$(call fix_off,REPLAY_HOLD),1,end words leave out of sequence order))
$(eval $(call model_run,link-no-restart,link,$(call fix_off,RESTART),1,ends disagree on the sequence number))
$(eval $(call model_run,link-no-broadcast-room,link,$(call fix_off,BROADCAST_ROOM),1,frame acknowledged before it was delivered))
$(eval $(call model_run,link-no-open-broadcast,link,$(call fix_off,OPEN_BROADCAST),1,release of an unacknowledged word))
$(eval $(call model_run,link-no-unnumbered-nack,link,$(call fix_off,UNNUMBERED_NACK),1,replay start is not defined))
$(eval $(call model_run,link-no-restart-flush,link,$(call fix_off,RESTART_FLUSH),1,ACK outside the window))
$(eval $(call model_run,link-no-free-count,link,$(call fix_off,FREE_COUNT),1,receive slot over-full))
$(eval $(call model_run,link-no-window,link,$(call fix_off,WINDOW) $(table_two),1,frame-start table overwrites an unacknowledged frame))
$(eval $(call model_run,txpipe,txpipe,,4,pass))
$(eval $(call model_run,txpipe-no-replay-hold,txpipe,$(call fix_off,REPLAY_HOLD),1,end words leave out of sequence order))
$(eval $(call model_run,txpipe-no-retry-space,txpipe,$(call fix_off,RETRY_SPACE),4,liveness property "every frame is sent and acknowledged" violated))
$(eval $(call model_run,txpipe-no-open-broadcast,txpipe,$(call fix_off,OPEN_BROADCAST),1,release of an unacknowledged word))
$(eval $(call model_run,txpipe-no-unnumbered-nack,txpipe,$(call fix_off,UNNUMBERED_NACK),1,replay start is not defined))

model: $(MODEL_RUNS)
