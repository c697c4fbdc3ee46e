BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
TIME_LIMIT ?= 300

# MESSAGE MODEL CONFIGURATIONS
# Each run sets some of the model's constants, so that every run stays under
# five minutes. The model's own values are the common ones.
lap_SET              = IN_FLIGHT=1 REORDER=2 GAP=0 RUN_AHEAD=17 FLUSHES=0 FOLLOW=false REQUESTS=1 RESETS=0
reorder_SET          = IN_FLIGHT=2 REORDER=3 GAP=1 RUN_AHEAD=3 FLUSHES=0 FOLLOW=true REQUESTS=1 RESETS=0
flush_SET            = IN_FLIGHT=1 REORDER=2 GAP=1 RUN_AHEAD=3 FLUSHES=1 FOLLOW=false REQUESTS=1 RESETS=0
port_SET             = IN_FLIGHT=1 REORDER=2 GAP=0 RUN_AHEAD=1 FLUSHES=1 FOLLOW=false REQUESTS=3 RESETS=1
overrun_SET          = IN_FLIGHT=1 REORDER=2 GAP=1 RUN_AHEAD=6 FLUSHES=0 FOLLOW=false REQUESTS=1 RESETS=0
no_release_SET       = IN_FLIGHT=1 REORDER=2 GAP=2 RUN_AHEAD=17 FLUSHES=0 FOLLOW=false REQUESTS=1 RESETS=0 TIMEOUT=0
no_release_flush_SET = IN_FLIGHT=1 REORDER=2 GAP=1 RUN_AHEAD=5 FLUSHES=1 FOLLOW=false REQUESTS=1 RESETS=0 TIMEOUT=0

MESSAGE_RUNS = lap reorder flush port overrun no_release no_release_flush
PIPELINE_RUNS = pipeline

.DELETE_ON_ERROR:
.PHONY: model clean
model: $(MESSAGE_RUNS:%=$(BUILD)/messages_%.result) $(PIPELINE_RUNS:%=$(BUILD)/%.result)
	@cat $^

$(BUILD)/messages_%.m: window_messages.m Makefile
	@mkdir -p $(BUILD)
	./configure_model.sh $< $@ $($*_SET)

$(BUILD)/pipeline.m: window_pipeline.m
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --pack-state off --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when the checker explored the whole space and found no error.
$(BUILD)/%.result: $(BUILD)/%.bin
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; echo "exit $$?" >> $(BUILD)/$*.log
	./read_result.sh $* $(BUILD)/$*.log > $@

clean:
	rm -rf $(BUILD)
