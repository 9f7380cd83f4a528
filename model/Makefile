# ----------------------------------------------------------------------------
# Makefile : Murphi checks of the protocol and the directory pipeline
# ----------------------------------------------------------------------------

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300

RUMUR_FLAGS = --deadlock-detection stuck --threads $(THREADS)
CFLAGS      = -O2 -mcx16

# ----------------------------------------------------------------------------
# Fault variants: switch=value, the model file, and the text the error must show
# ----------------------------------------------------------------------------

# Several threads can reach a later symptom of a fault first, so any text
# split by / counts: the broken single-writer invariant without the stall,
# and a requester that gets stale data when a recall answered DONE does not
# wait for its castout.
#
# An owner left recorded by a joined IO_READ_HOME shows only at the next
# recall of the line, so that variant lets PE 2 send a second request to
# each home.
#
# A recall left behind by a join reaches its owner only after that PE has
# taken the line back, which needs a third request from PE 2.
FAULTS = \
  pipeline:VICTIM_EXIT=false:missing.from.the.directory \
  pipeline:BYPASS=false:missing.from.the.directory \
  pipeline:SPARE_AT_M=false:no.table.entry.for.the.eviction \
  pipeline:FULL_EXIT=false:stage.C.has.no.way.to.replace \
  pipeline:WRITE_EDGE=5:read.and.write.in.one.edge \
  messages:WAIT_CASTOUT=false:memory.is.current/did.not.get.the.last.written.value \
  messages:STALL_PENDING=false:recall.reached.a.sharer/single.writer \
  messages:RESERVED=0,ENTRIES=1:can.always.return.to.idle \
  messages:JOIN_CASTOUT=false:can.always.return.to.idle \
  messages:JOIN_ANSWERS=false:deadlock \
  homes:RETRY_FREES_GRANULE=false:deadlock \
  homes:JOIN_ANSWERS=false:deadlock \
  homes:JOIN_CLEARS_OWNER=false,REMOTE_BUDGET=2:deadlock \
  messages:JOIN_HOLDS=false,REMOTE_BUDGET=3:stale.recall.reached.a.new.owner

# ----------------------------------------------------------------------------
# Larger sizes: model:switch=value, which must find nothing as well
# ----------------------------------------------------------------------------

# With a third request PE 2 can cast a line out and take it back while a
# recall left behind by its castout is still on the way to it. The liveness
# proof at this size does not finish within the limit, so only deadlock and
# the invariants are checked.
SIZES = \
  messages:REMOTE_BUDGET=3,IDLE_CHECK=false

.PHONY: all models sizes faults clean

all: models sizes faults

models: $(BUILD)/messages.pass $(BUILD)/pipeline.pass $(BUILD)/homes.pass

# Copy model $$1 to $(BUILD)/$$3 with the settings $$2 and build it
VARIANT = variant() { \
  cp cgw_$$1.m $(BUILD)/$$3.m; \
  for setting in $$(echo $$2 | tr ',' ' '); do \
    key=$${setting%%=*}; value=$${setting\#*=}; \
    sed -i "s/^\(  $$key *: *\)[A-Za-z0-9]*;/\1$$value;/" $(BUILD)/$$3.m; \
    grep -q "^  $$key *: *$$value;" $(BUILD)/$$3.m \
      || { echo "FAIL $$3: cannot set $$key"; return 1; }; \
  done; \
  $(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$$3.c $(BUILD)/$$3.m || return 1; \
  $(CC) $(CFLAGS) -o $(BUILD)/$$3 $(BUILD)/$$3.c -lpthread || return 1; \
}

# ----------------------------------------------------------------------------
# Design models must finish within the limit and find nothing
# ----------------------------------------------------------------------------

$(BUILD)/%.pass: cgw_%.m
	@mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@rm -f $@
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 \
	  || { tail -40 $(BUILD)/$*.log; echo "FAIL $*: error found or not finished in $(LIMIT) s"; exit 1; }
	@grep -q "No error found" $(BUILD)/$*.log \
	  || { echo "FAIL $*: no result line in the log"; exit 1; }
	@grep "states," $(BUILD)/$*.log | tail -1
	@touch $@
	@echo "PASS $*"

# ----------------------------------------------------------------------------
# Larger sizes must also finish within the limit and find nothing
# ----------------------------------------------------------------------------

sizes:
	@mkdir -p $(BUILD)
	@set -e; $(VARIANT); for size in $(SIZES); do \
	  model=$${size%%:*}; change=$${size#*:}; \
	  name=$$model-$$(echo $$change | tr ',=' '__'); \
	  variant $$model $$change $$name; \
	  timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1 \
	    || { tail -40 $(BUILD)/$$name.log; echo "FAIL $$name: error found or not finished in $(LIMIT) s"; exit 1; }; \
	  grep -q "No error found" $(BUILD)/$$name.log \
	    || { echo "FAIL $$name: no result line in the log"; exit 1; }; \
	  grep "states," $(BUILD)/$$name.log | tail -1; \
	  echo "PASS $$name"; \
	done

# ----------------------------------------------------------------------------
# Each fault variant must be caught, with the expected error
# ----------------------------------------------------------------------------

faults:
	@mkdir -p $(BUILD)
	@set -e; $(VARIANT); for fault in $(FAULTS); do \
	  model=$${fault%%:*}; rest=$${fault#*:}; change=$${rest%%:*}; expect=$${rest#*:}; \
	  name=$$model-$$(echo $$change | tr ',=' '__'); \
	  variant $$model $$change $$name; \
	  status=0; timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1 || status=$$?; \
	  shown=0; for text in $$(echo $$expect | tr '/' ' '); do \
	    grep -q "$$text" $(BUILD)/$$name.log && shown=1; \
	  done; \
	  if [ $$status -ne 1 ] || ! grep -q "error(s) found" $(BUILD)/$$name.log || [ $$shown -eq 0 ]; then \
	    echo "FAIL $$name: expected error '$$expect' (exit $$status)"; exit 1; \
	  fi; \
	  echo "CAUGHT $$name"; \
	done

clean:
	rm -rf $(BUILD)
