RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
BUILD ?= ../build/model
THREADS ?= 6
RUMURFLAGS ?= --deadlock-detection stuck --threads $(THREADS)

MODELS := rpc_messages rpc_pipeline

# each fix, turned off, must bring back its counterexample
rpc_messages_FIXES := AWAIT_AON_IDLE
rpc_pipeline_FIXES := CHECK_PENDING_GRANT STALL_READ_AFTER_READ LOOKUP_BUBBLE

.PHONY: all check-rumur counterexamples clean

all: $(MODELS:%=$(BUILD)/%.log)

check-rumur:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "error: rumur not found. Install the Debian package with:"; \
	  echo "  sudo apt-get update && sudo apt-get install -y rumur"; \
	  exit 1; }

$(BUILD)/%.c: %.m | check-rumur
	@mkdir -p $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	@echo "running $*"
	@$< > $@.tmp 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.tmp; then \
	    sed -n '/error trace/,$$p' $@.tmp | head -200; \
	    echo "$*: property failed or model did not run (exit $$status), see $@.tmp"; \
	    exit 1; \
	  fi
	@mv $@.tmp $@
	@grep -E "states, .* rules fired" $@

# run each model with one fix removed and require the counterexample
counterexamples: check-rumur
	@mkdir -p $(BUILD)
	@set -e; for model in $(MODELS); do \
	  case $$model in \
	    rpc_messages) fixes="$(rpc_messages_FIXES)" ;; \
	    rpc_pipeline) fixes="$(rpc_pipeline_FIXES)" ;; \
	  esac; \
	  for fix in $$fixes; do \
	    name=$(BUILD)/$${model}_without_$$fix; \
	    sed "s/^\(  $$fix:\) true;/\1 false;/" $$model.m > $$name.m; \
	    grep -q "^  $$fix: false;" $$name.m; \
	    $(RUMUR) $(RUMURFLAGS) --output $$name.c $$name.m; \
	    $(CC) $(CFLAGS) -o $$name $$name.c -lpthread; \
	    if $$name > $$name.log 2>&1; then \
	      echo "$$model without $$fix: no counterexample"; exit 1; \
	    fi; \
	    echo "$$model without $$fix: $$(grep -m1 -A2 'error trace for' $$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  done; \
	done

clean:
	rm -rf $(BUILD)
