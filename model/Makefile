# The top level exports its own BUILD, so the model folder has a name of its own.
OUT ?= ../build/model
THREADS ?= 4
CC ?= cc
CFLAGS = -O2 -mcx16
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck

# Two lines written crosswise by the two agents, and one line written twice by each. The pipeline
# starts from an empty set with one full-line write in any place, or with three snoops, or with
# both ways holding lines in any stable state. The held variant is too large for the liveness
# pass. The victims variant has four lines and two writes, so that two victims and a snoop's data
# can hold all three line buffers.
VARIANTS = messages_two_lines messages_one_line pipeline_full pipeline_snoops pipeline_held \
	pipeline_victims

two_lines_DEFINES =
one_line_DEFINES = -DONE_LINE
full_DEFINES =
snoops_DEFINES = -DSNOOP_COUNT=3 -DFULL_FIRST=3
held_DEFINES = -DINITIAL=3 -DFULL_FIRST=3 -DNO_LIVENESS
victims_DEFINES = -DLINE_COUNT=4 -DWRITE_COUNT=2 -DINITIAL=3 -DFULL_FIRST=2 -DNO_LIVENESS

MAKEFLAGS += -r

.PHONY: all broken clean
.SECONDARY:
.DELETE_ON_ERROR:

all: $(addprefix $(OUT)/,$(addsuffix .log,$(VARIANTS)))

$(OUT):
	mkdir -p $@

# MODELS
$(OUT)/messages_%.m: messages.m | $(OUT)
	cpp -x c -P -traditional-cpp -undef $($*_DEFINES) $(DEFINES) $< > $@

$(OUT)/pipeline_%.m: pipeline.m | $(OUT)
	cpp -x c -P -traditional-cpp -undef $($*_DEFINES) $(DEFINES) $< > $@

$(OUT)/%.c: $(OUT)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(OUT)/%.log: $(OUT)/%
	/usr/bin/time -f "%e s, %M kB" ./$< > $@.run 2>&1 || { tail -n 40 $@.run; exit 1; }
	mv $@.run $@
	grep -h -e "No error found" -e "states, " $@
	tail -n 1 $@

# BROKEN VARIANTS
# Each removes one rule and must fail: the COMP_ACK rule at the home, the snoop and merge
# interlock, the wait of a snoop's read for a merge of its slot, the replay of the waiter of a
# snooped line, the bypass from the deferred tag writes, the fill's wait for the predecessor's
# merge, the request's wait for its victim's read, the request's wait for every queued read of
# its slot, and the mask clear after an ITOM grant.
BROKEN = messages_one_line:NO_COMP_ACK_RULE pipeline_full:NO_MERGE_INTERLOCK \
	pipeline_full:NO_READ_HOLD pipeline_full:NO_SNOOPED_REPLAY pipeline_full:NO_DEFERRED_BYPASS \
	pipeline_full:NO_FILL_ORDER pipeline_full:NO_VICTIM_READ_GATE pipeline_victims:NO_SLOT_READ_GATE \
	pipeline_full:NO_MASK_CLEAR

broken:
	@for case in $(BROKEN); do \
	  model=$${case%%:*}; macro=$${case##*:}; dir=$(OUT)/$$macro; \
	  $(MAKE) --no-print-directory OUT=$$dir DEFINES=-D$$macro $$dir/$$model > /dev/null || exit 1; \
	  if ./$$dir/$$model > $$dir/$$model.log 2>&1; then \
	    echo "$$model with $$macro passed, expected an error"; exit 1; \
	  fi; \
	  echo "$$model with $$macro: $$(grep -A2 'error trace for the error' $$dir/$$model.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(OUT)
