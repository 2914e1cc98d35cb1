# ---------------------------------------------------------------------------
# model.mk : Murphi models of the board link and replay
# ---------------------------------------------------------------------------
#
# Run from the repository root:  make -f formal/model.mk model
# or include it from the top-level Makefile.

FORMAL_DIR    ?= formal
FORMAL_BUILD  ?= build/formal
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -std=gnu11 -O2 -mcx16 -pthread
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

MODELS := link replay replay_config

.PHONY: model model-tools model-selftest $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

# Checker install
model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || apt-get install -y rumur
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: rumur not found"; exit 1; }

# Verifier build
$(FORMAL_BUILD)/%.c: $(FORMAL_DIR)/%.m | model-tools
	@mkdir -p $(@D)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

# The CONFIG run of the replay model trades one request in flight for the
# flush and invalidate actions, to stay inside the time limit.
$(FORMAL_BUILD)/replay_config.m: $(FORMAL_DIR)/replay.m
	@mkdir -p $(@D)
	sed -e 's/WITH_CONFIG *: false;/WITH_CONFIG : true;/' \
	    -e 's/MAX_IN_FLIGHT *: 3;/MAX_IN_FLIGHT : 2;/' $< > $@
	@grep -q 'WITH_CONFIG : true;' $@ && grep -q 'MAX_IN_FLIGHT : 2;' $@ \
	  || { echo "model: replay_config edit did not apply"; rm -f $@; exit 1; }

$(FORMAL_BUILD)/replay_config.c: $(FORMAL_BUILD)/replay_config.m | model-tools
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(FORMAL_BUILD)/%.verifier: $(FORMAL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# Verifier run
# A model passes only if the verifier exits 0 within the time limit and
# reports no error. A time-out, a crash or a missing summary fails.
$(MODELS:%=model-%): model-%: $(FORMAL_BUILD)/%.verifier
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $(FORMAL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(FORMAL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	echo "$*: $${states:-no summary}, $${seconds} s wall, exit $$status" | tee $(FORMAL_BUILD)/$*.result; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(FORMAL_BUILD)/$*.log; then \
	  grep -m1 -A2 'error trace for the error' $(FORMAL_BUILD)/$*.log; \
	  echo "$*: FAIL, see $(FORMAL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: PASS"

# Checker self-test
# The link model without its reset rule must report an error.
model-selftest: | model-tools
	@mkdir -p $(FORMAL_BUILD)
	sed 's/RESET_AFTER_SYNC *: true/RESET_AFTER_SYNC : false/' $(FORMAL_DIR)/link.m > $(FORMAL_BUILD)/link_selftest.m
	@grep -q 'RESET_AFTER_SYNC : false' $(FORMAL_BUILD)/link_selftest.m || { echo "model-selftest: edit did not apply"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(FORMAL_BUILD)/link_selftest.c $(FORMAL_BUILD)/link_selftest.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(FORMAL_BUILD)/link_selftest.verifier $(FORMAL_BUILD)/link_selftest.c
	@if timeout $(MODEL_TIMEOUT) ./$(FORMAL_BUILD)/link_selftest.verifier > $(FORMAL_BUILD)/link_selftest.log 2>&1; then \
	  echo "model-selftest: FAIL, the broken link model passed"; exit 1; \
	fi
	@grep -q 'error trace for the error' $(FORMAL_BUILD)/link_selftest.log || { echo "model-selftest: FAIL, no error trace"; exit 1; }
	@echo "model-selftest: PASS, broken link model rejected"
