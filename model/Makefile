# rxtl protocol models

BUILD := ../build/model
RUMUR := rumur
RUMUR_FLAGS := --quiet --threads 4 --pack-state off --deadlock-detection off \
               --counterexample-trace diff
CC := cc
CFLAGS := -std=gnu11 -O2 -mcx16
LDLIBS := -lpthread
TIME_LIMIT := 300

GOOD := ordering pick
BAD := ordering_ido ordering_p_waits ordering_all_p ordering_by_id \
       ordering_np_fifo ordering_wire \
       pick_no_sat pick_ido pick_strict pick_merge \
       pick_count pick_window pick_priority

# variants: source, constant edits, expected failure
SOURCE_ordering := ordering.m
SOURCE_pick := pick.m

SOURCE_ordering_ido := ordering.m
EDIT_ordering_ido := s/^  VARIANT : 0;/  VARIANT : 1;/
EXPECT_ordering_ido := rule [23]: 

SOURCE_ordering_p_waits := ordering.m
EDIT_ordering_p_waits := s/^  VARIANT : 0;/  VARIANT : 2;/
EXPECT_ordering_p_waits := rule 4: 

SOURCE_ordering_all_p := ordering.m
EDIT_ordering_all_p := s/^  VARIANT : 0;/  VARIANT : 3;/
EXPECT_ordering_all_p := rule 5: 

SOURCE_ordering_by_id := ordering.m
EDIT_ordering_by_id := s/^  VARIANT : 0;/  VARIANT : 4;/
EXPECT_ordering_by_id := rule 5: 

SOURCE_ordering_np_fifo := ordering.m
EDIT_ordering_np_fifo := s/^  VARIANT : 0;/  VARIANT : 5;/
EXPECT_ordering_np_fifo := rule 1: 

SOURCE_ordering_wire := ordering.m
EDIT_ordering_wire := s/^  VARIANT : 0;/  VARIANT : 6;/
EXPECT_ordering_wire := not on the wire

SOURCE_pick_no_sat := pick.m
EDIT_pick_no_sat := s/^  VARIANT : 0;/  VARIANT : 1;/
EXPECT_pick_no_sat := rule 5: 

SOURCE_pick_ido := pick.m
EDIT_pick_ido := s/^  VARIANT : 0;/  VARIANT : 2;/
EXPECT_pick_ido := rule [23]: 

SOURCE_pick_strict := pick.m
EDIT_pick_strict := s/^  STRICT : 0;/  STRICT : 1;/
EXPECT_pick_strict := rule 5: 

# merge into a full run ring without raising its barrier
SOURCE_pick_merge := pick.m
EDIT_pick_merge := s/^  VARIANT : 0;/  VARIANT : 6;/
EXPECT_pick_merge := satisfied pointer passes

SOURCE_pick_count := pick.m
EDIT_pick_count := s/^  VARIANT : 0;/  VARIANT : 3;/
EXPECT_pick_count := hash count

SOURCE_pick_window := pick.m
EDIT_pick_window := s/^  VARIANT : 0;/  VARIANT : 4;/
EXPECT_pick_window := satisfied pointer passes

SOURCE_pick_priority := pick.m
EDIT_pick_priority := s/^  VARIANT : 0;/  VARIANT : 5;/
EXPECT_pick_priority := rule 4: 

.PHONY: all bad tools clean $(GOOD) $(BAD)
.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%

all: $(GOOD)

bad: $(BAD)

tools:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found, install it with apt-get install rumur"; exit 1; }

$(BUILD):
	mkdir -p $@

# write the model with its constants edited, and insist that every edit took
$(BUILD)/%.m: $$(SOURCE_$$*) | $(BUILD)
	sed -e '$(EDIT_$*)' $< > $@
	@if [ -n '$(EDIT_$*)' ] && cmp -s $< $@; then echo "$*: constant edit did not apply"; rm -f $@; exit 1; fi
	@if [ -n '$(EDIT_$*)' ] && [ $$(diff $< $@ | grep -c '^>') -ne $$(echo '$(EDIT_$*)' | grep -o 's/^' | wc -l) ]; then \
	  echo "$*: not every constant edit applied"; rm -f $@; exit 1; fi

$(BUILD)/%.c: $(BUILD)/%.m | tools
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# a model passes on "No error found" over a non-empty state space
$(GOOD): %: $(BUILD)/%
	@echo "model $*: checking, at most $(TIME_LIMIT) s"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then tail -n 60 $(BUILD)/$*.log; echo "model $*: FAILED (exit $$status)"; exit 1; fi
	@grep -q "No error found" $(BUILD)/$*.log || { echo "model $*: FAILED, no verdict in log"; exit 1; }
	@states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' $(BUILD)/$*.log); \
	  if [ -z "$$states" ] || [ "$$states" -lt 1000 ]; then echo "model $*: FAILED, state space too small ($$states)"; exit 1; fi
	@echo "model $*: passed, $$(grep 'rules fired in' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"

# a bad variant passes only when the checker stops on the expected property
$(BAD): %: $(BUILD)/%
	@echo "variant $*: expecting a counterexample on '$(EXPECT_$*)'"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then tail -n 20 $(BUILD)/$*.log; echo "variant $*: FAILED (exit $$status, expected 1)"; exit 1; fi
	@sed -n '/error trace for the error/,/End of the error trace/p' $(BUILD)/$*.log > $(BUILD)/$*.trace
	@sed -n '3p' $(BUILD)/$*.trace | grep -q '$(EXPECT_$*)' || { \
	  sed -n '3p' $(BUILD)/$*.trace; echo "variant $*: FAILED, stopped on another property"; exit 1; }
	@echo "variant $*: counterexample found, $$(sed -n '3p' $(BUILD)/$*.trace | sed 's/^[[:space:]]*//')"
	@echo "variant $*: trace in $(BUILD)/$*.trace, $$(grep -c '^Rule' $(BUILD)/$*.trace) steps"

clean:
	rm -rf $(BUILD)
