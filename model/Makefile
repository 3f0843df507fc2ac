# Murphi models of the lookup, miss and fill protocol, checked with rumur

BUILD ?= $(abspath ../build/model)
THREADS ?= 8
TIME_LIMIT ?= 600
CC ?= cc
CFLAGS_MODEL := -O2 -mcx16

MODELS := messages messages_one_way pipeline pipeline_one_way

.PHONY: all clean tools
.DELETE_ON_ERROR:

all: $(MODELS:%=$(BUILD)/%.log)

tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt package rumur)" >&2; exit 1; }

$(BUILD):
	mkdir -p $@

# one way per set makes misses collide on the way, so loads park and the token moves
$(BUILD)/%_one_way.m: %.m | $(BUILD)
	sed 's/^  WAY_COUNT: 2;/  WAY_COUNT: 1;/' $< > $@
	grep -q '^  WAY_COUNT: 1;' $@

$(BUILD)/messages.m: messages.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

# the messages models end every run when their work budget is spent, so a stuck state is a deadlock
$(BUILD)/messages.c $(BUILD)/messages_one_way.c: DEADLOCK := stuck
$(BUILD)/pipeline.c $(BUILD)/pipeline_one_way.c: DEADLOCK := off

$(BUILD)/%.c: $(BUILD)/%.m | tools
	rumur --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $@.run; status=$$?; \
	tail -n 4 $@.run; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
	  echo "model: $* failed (exit $$status), see $@.run" >&2; exit 1; \
	fi
	mv $@.run $@

clean:
	rm -rf $(BUILD)
