BUILD ?= /var/cache/rmt-work/model
THREADS := 15
TIMEOUT := 300
RUMUR := rumur
RUMURFLAGS := --threads $(THREADS) --deadlock-detection stuttering
CC := gcc
CFLAGS := -O2 -mcx16

.DEFAULT_GOAL := all

MESSAGES := rmt_messages.m
PIPELINE := rmt_pipeline.m

# run name, model, constant settings, liveness kept or dropped, expected result
# The expected result is "pass" or the text of the property that must fail.
define check
$(BUILD)/$(1).result: $(2) Makefile
	@mkdir -p $(BUILD)
	@cp $(2) $(BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name: " $(BUILD)/$(1).m || { echo "$(1): no constant $$$$name"; exit 1; }; \
	  sed -i "s/^  $$$$name: .*;/  $$$$name: $$$$value;/" $(BUILD)/$(1).m; \
	done
	@if [ $(4) = drop ]; then sed -i '/^liveness/,$$$$d' $(BUILD)/$(1).m; fi
	@cd $(BUILD) && $(RUMUR) $(RUMURFLAGS) --output $(1).c $(1).m > $(1).rumur.log 2>&1
	@cd $(BUILD) && $(CC) $(CFLAGS) -o $(1) $(1).c -lpthread
	@cd $(BUILD) && start=$$$$(date +%s); \
	  timeout $(TIMEOUT) ./$(1) > $(1).log 2>&1; code=$$$$?; \
	  seconds=$$$$(( $$$$(date +%s) - start )); \
	  states=$$$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(1).log | tail -n 1); \
	  grep -v 'states explored' $(1).log | sed -n 's/^Rule "\(.*\)"\(.*\) fired\./\1\2/p' > $(1).trace; \
	  if [ "$(5)" = pass ]; then \
	    if [ $$$$code -eq 0 ] && grep -q 'No error found' $(1).log; then outcome=pass; else outcome=UNEXPECTED; fi; \
	  else \
	    if [ $$$$code -eq 1 ] && grep -q '$(5)' $(1).log; then outcome=fails-as-expected; else outcome=UNEXPECTED; fi; \
	  fi; \
	  printf '%-28s %10s states %4s s  %s\n' $(1) "$$$$states" $$$$seconds $$$$outcome > $(1).line; \
	  cat $(1).line; \
	  if [ $$$$outcome = UNEXPECTED ]; then exit 1; fi; \
	  mv $(1).line $(1).result
RUNS += $(1)
endef

# passing models
$(eval $(call check,messages,$(MESSAGES),RESETS=0,drop,pass))
$(eval $(call check,messages-reset,$(MESSAGES),LINES=1,drop,pass))
$(eval $(call check,messages-drain,$(MESSAGES),ACTIVITY=5,keep,pass))
$(eval $(call check,pipeline,$(PIPELINE),,drop,pass))

# each fix taken out
# A fault that adds joins after the first pass gets a higher PASS_LIMIT, so that it stops on its own property: 2, or 6
# where the walker grants under the old key after the command and passes repeat before a sharer is lost.
$(eval $(call check,purge-after-flushes,$(MESSAGES),RESETS=0 PURGE_FIRST=false,drop,page released while a cluster holds it))
$(eval $(call check,grant-without-fill,$(MESSAGES),RESETS=0 GRANT_FILL=false,drop,sharers recorded))
$(eval $(call check,stale-fill-dropped,$(MESSAGES),RESETS=0 STALE_MERGE=false,drop,sharers recorded))
$(eval $(call check,no-commit-confirmation,$(MESSAGES),LINES=1 CONFIRM_COMMITS=false,drop,allowed write uncommitted))
$(eval $(call check,walker-owner-late,$(MESSAGES),RESETS=0 WALKER_OWNER_EARLY=false PASS_LIMIT=6,drop,sharers recorded))
$(eval $(call check,walker-sharers-cleared,$(MESSAGES),RESETS=0 WALKER_KEEPS_SHARERS=false,drop,sharers recorded))
$(eval $(call check,join-at-slice,$(MESSAGES),RESETS=0 JOIN_AT_ACCEPT=false,drop,page released while a cluster holds it))
$(eval $(call check,queued-fill-not-joined,$(MESSAGES),RESETS=0 JOIN_QUEUED_FILLS=false PASS_LIMIT=2,drop,old key allowed after the reassignment))
$(eval $(call check,joined-fill-written,$(MESSAGES),RESETS=0 DROP_JOINED_FILLS=false,drop,old key allowed after the reassignment))
$(eval $(call check,grant-before-command,$(MESSAGES),RESETS=0 GRANT_HOLD=false,drop,sharers recorded))
$(eval $(call check,acknowledge-one-edge,$(MESSAGES),RESETS=0 ACK_EDGES=1,drop,page released while a cluster holds it))
$(eval $(call check,acknowledge-pulse,$(MESSAGES),LINES=1 ACK_PULSE=true,drop,page released while a cluster holds it))
$(eval $(call check,late-fills-join,$(MESSAGES),RESETS=0 LATE_FILLS_JOIN=true,drop,reassignment passes over the bound))
$(eval $(call check,pipeline-clear-with-write,$(PIPELINE),CLEAR_AFTER_WRITE=false,drop,old key allowed after the reassignment))
$(eval $(call check,pipeline-join-at-slice,$(PIPELINE),JOIN_AT_ACCEPT=false,drop,new owner written while a cluster holds the page))

all: $(RUNS:%=$(BUILD)/%.result)
	@cat $^ > $(BUILD)/summary.txt
	@echo "$(words $(RUNS)) passed, 0 failed"

clean:
	rm -rf $(BUILD)

.PHONY: all clean
