BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
RUMUR_FLAGS = --deadlock-detection stuck --threads $(THREADS) --colour off
CFLAGS_MODEL = -O2 -mcx16

MODELS = evacuation_protocol count_pipeline

.PHONY: all mutants tools clean $(MODELS) \
	mutant-r1 mutant-r2 mutant-marker mutant-stuck mutant-completion-early mutant-ack-early mutant-acquire-early \
	mutant-release-early mutant-r5 mutant-bypass mutant-r4 mutant-r14 mutant-split mutant-room-check mutant-room-reserve \
	mutant-t5

all: $(MODELS)

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found: apt-get install rumur"; exit 1; }
	@mkdir -p $(BUILD)

# MODELS AS SPECIFIED
# A model passes when the checker explores every state without an error inside the time limit.
$(BUILD)/%: %.m | tools
	$(RUMUR) $(RUMUR_FLAGS) --output $@.c $<
	$(CC) $(CFLAGS_MODEL) -o $@ $@.c -lpthread

$(MODELS): %: $(BUILD)/% | tools
	@echo "checking $@"
	@timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -E "states, .* rules fired|not hit|hit [0-9]+ times" $(BUILD)/$@.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
		echo "$@: FAILED (exit $$status, see $(BUILD)/$@.log)"; exit 1; fi; \
	echo "$@: no error found"

# MUTANTS
# Each mutant sets MUTANT in a copy of a model and must be caught with one of the expected messages.
define mutant
$(1): | tools
	@echo "checking $(1): $(2) with MUTANT $(3)"
	@sed 's/^  MUTANT : 0;/  MUTANT : $(3);/' $(2).m > $(BUILD)/$(1).m
	@grep -q "^  MUTANT : $(3);" $(BUILD)/$(1).m || { echo "$(1): MUTANT constant not found"; exit 1; }
	@$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) $(CFLAGS_MODEL) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "$(1): FAILED, ran past the time limit"; exit 1; fi; \
	if grep -Eq "$(4)" $(BUILD)/$(1).log; then \
		grep -Em1 "$(4)" $(BUILD)/$(1).log; echo "$(1): caught as expected"; \
	else echo "$(1): FAILED, expected \"$(4)\" (see $(BUILD)/$(1).log)"; exit 1; fi
endef

$(eval $(call mutant,mutant-r1,evacuation_protocol,1,redirected update reaches a released destination))
$(eval $(call mutant,mutant-r2,evacuation_protocol,2,every line reads its true count|no longer owns))
$(eval $(call mutant,mutant-marker,evacuation_protocol,3,every line reads its true count))
$(eval $(call mutant,mutant-stuck,evacuation_protocol,4,deadlock|liveness))
$(eval $(call mutant,mutant-completion-early,evacuation_protocol,5,FREED or KEPT before RELEASE_DONE is taken))
$(eval $(call mutant,mutant-ack-early,evacuation_protocol,6,RELEASE before the mapping table holds the moves))
$(eval $(call mutant,mutant-acquire-early,evacuation_protocol,7,only while it holds or has handed over the region))
$(eval $(call mutant,mutant-release-early,evacuation_protocol,8,every line reads its true count))
$(eval $(call mutant,mutant-r5,count_pipeline,1,every line reads its true count|live line dropped|committed field))
$(eval $(call mutant,mutant-bypass,count_pipeline,2,redirected update to a live line dropped))
$(eval $(call mutant,mutant-r4,count_pipeline,3,two writes to one bank in a cycle))
$(eval $(call mutant,mutant-r14,count_pipeline,4,reissued op starved))
$(eval $(call mutant,mutant-split,count_pipeline,5,redirected update to a live line dropped))
$(eval $(call mutant,mutant-room-check,count_pipeline,6,reissue queue overflow))
$(eval $(call mutant,mutant-room-reserve,count_pipeline,7,commit starved))
$(eval $(call mutant,mutant-t5,count_pipeline,8,links held too long))

mutants: mutant-r1 mutant-r2 mutant-marker mutant-stuck mutant-completion-early mutant-ack-early mutant-acquire-early \
	mutant-release-early mutant-r5 mutant-bypass mutant-r4 mutant-r14 mutant-split mutant-room-check mutant-room-reserve mutant-t5

clean:
	rm -rf $(BUILD)
