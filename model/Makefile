BUILD ?= ../build/model
THREADS ?= 4
CC ?= cc
CFLAGS = -O2 -mcx16
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck

# Two lines written crosswise by the two agents, and one line written twice by each.
VARIANTS = messages_two_lines messages_one_line pipeline

two_lines_DEFINES =
one_line_DEFINES = -DONE_LINE

MAKEFLAGS += -r

.PHONY: all broken clean
.SECONDARY:
.DELETE_ON_ERROR:

all: $(addprefix $(BUILD)/,$(addsuffix .log,$(VARIANTS)))

$(BUILD):
	mkdir -p $@

# MODELS
$(BUILD)/messages_%.m: messages.m | $(BUILD)
	cpp -x c -P -traditional-cpp -undef $($*_DEFINES) $(DEFINES) $< > $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cpp -x c -P -traditional-cpp -undef $(DEFINES) $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	/usr/bin/time -f "%e s, %M kB" ./$< > $@.run 2>&1 || { tail -n 40 $@.run; exit 1; }
	mv $@.run $@
	grep -h -e "No error found" -e "states, " $@
	tail -n 1 $@

# BROKEN VARIANTS
# Each removes one rule and must fail: the COMP_ACK rule at the home, the snoop and merge
# interlock, the tag write of a snoop to a merged entry, and the write-back buffer hold.
BROKEN = messages_one_line:NO_COMP_ACK_RULE pipeline:NO_MERGE_INTERLOCK \
	pipeline:NO_MERGED_TAG_WRITE pipeline:NO_BUFFER_HOLD

broken:
	@for case in $(BROKEN); do \
	  model=$${case%%:*}; macro=$${case##*:}; dir=$(BUILD)/$$macro; \
	  $(MAKE) --no-print-directory BUILD=$$dir DEFINES=-D$$macro $$dir/$$model > /dev/null || exit 1; \
	  if ./$$dir/$$model > $$dir/$$model.log 2>&1; then \
	    echo "$$model with $$macro passed, expected an error"; exit 1; \
	  fi; \
	  echo "$$model with $$macro: $$(grep -A2 'error trace for the error' $$dir/$$model.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(BUILD)
