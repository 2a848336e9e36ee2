MODEL_FRAGMENT := $(abspath $(lastword $(MAKEFILE_LIST)))
MODEL_ROOT := $(abspath $(dir $(MODEL_FRAGMENT))/..)
MODEL_SOURCE := $(MODEL_ROOT)/model/protocol
MODEL_DIR := $(MODEL_ROOT)/build/model
MODEL_RUMUR := rumur
MODEL_THREADS := 4
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIMEOUT := 300

# Sets one constant of a model, as in $(call MODEL_SET,LINES,2).
MODEL_SET = -e 's/^\(  $(1):\) *[0-9]*;/\1 $(2);/'

# CONFIGURATIONS
MODEL_CHECKS := channels channels_lines pipeline pipeline_ports

MODEL_FROM_channels := channels
MODEL_EDIT_channels :=

MODEL_FROM_channels_lines := channels
MODEL_EDIT_channels_lines := $(call MODEL_SET,SLICES,1) $(call MODEL_SET,LINES,2) \
  $(call MODEL_SET,TILES,3) $(call MODEL_SET,EV_SLOTS,2) $(call MODEL_SET,RESETS,2) \
  $(call MODEL_SET,WIRE,1)

MODEL_FROM_pipeline := pipeline
MODEL_EDIT_pipeline :=

MODEL_FROM_pipeline_ports := pipeline
MODEL_EDIT_pipeline_ports := $(call MODEL_SET,BACKGROUND,1) $(call MODEL_SET,LINES,1) \
  $(call MODEL_SET,QUEUE,1)

# VARIANTS
# Each one breaks a rule of the design and must fail with a message that matches. The
# search runs on several threads, so the first error found can differ between runs.
MODEL_VARIANTS := two_open_fills link_rises_early send_while_down request_before_done \
  replace_while_filling no_tag_reread no_scoreboard fill_buffer_six

MODEL_FROM_two_open_fills := channels
MODEL_EDIT_two_open_fills := $(MODEL_EDIT_channels_lines) $(call MODEL_SET,OPEN_FILLS,2)
MODEL_EXPECT_two_open_fills := request register full

MODEL_FROM_link_rises_early := channels
MODEL_EDIT_link_rises_early := $(call MODEL_SET,WIRE,1) $(call MODEL_SET,LINK_DRAIN,0)
MODEL_EXPECT_link_rises_early := conserved|no open fill|beyond the reset count|no evict beat outstanding

MODEL_FROM_send_while_down := channels
MODEL_EDIT_send_while_down := $(call MODEL_SET,SEND_WHILE_DOWN,1)
MODEL_EXPECT_send_while_down := request credits

MODEL_FROM_request_before_done := channels
MODEL_EDIT_request_before_done := $(call MODEL_SET,WAIT_EVICTS,0) -e 's/^\(  OUTSTANDING:\).*/\1 4 * LINES * BEATS;/'
MODEL_EXPECT_request_before_done := fill returned stale data

MODEL_FROM_replace_while_filling := pipeline
MODEL_EDIT_replace_while_filling := $(call MODEL_SET,REPLACE_WAITS,0)
MODEL_EXPECT_replace_while_filling := another tile|is filling

MODEL_FROM_no_tag_reread := pipeline
MODEL_EDIT_no_tag_reread := $(call MODEL_SET,TAG_REREAD,0)
MODEL_EXPECT_no_tag_reread := stale tag word

MODEL_FROM_no_scoreboard := pipeline
MODEL_EDIT_no_scoreboard := $(call MODEL_SET,SCOREBOARD,0)
MODEL_EXPECT_no_scoreboard := before an earlier write

MODEL_FROM_fill_buffer_six := pipeline
MODEL_EDIT_fill_buffer_six := $(MODEL_EDIT_pipeline_ports) $(call MODEL_SET,FILL_BUFFER,6)
MODEL_EXPECT_fill_buffer_six := fill buffer

# BUILD
$(MODEL_DIR) $(MODEL_DIR)/variants:
	mkdir -p $@

define MODEL_BUILD
$(1)/$(2).m: $(MODEL_SOURCE)/$(MODEL_FROM_$(2)).m $(MODEL_FRAGMENT) | $(1)
	sed $(if $(strip $(MODEL_EDIT_$(2))),$(MODEL_EDIT_$(2)),-e '') $$< > $$@
	$(if $(strip $(MODEL_EDIT_$(2))),! cmp -s $$< $$@ || { echo "model: no constant changed for $(2)"; exit 1; })

$(1)/$(2).c: $(1)/$(2).m
	$(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) --output $$@ $$<

$(1)/$(2): $(1)/$(2).c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$< -lpthread
endef

$(foreach check,$(MODEL_CHECKS),$(eval $(call MODEL_BUILD,$(MODEL_DIR),$(check))))
$(foreach variant,$(MODEL_VARIANTS),$(eval $(call MODEL_BUILD,$(MODEL_DIR)/variants,$(variant))))

# RUN
# A check passes only on a clean finish inside the time limit. Deadlocks and failed
# invariants both end the verifier with an error trace and a non-zero status.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	@echo "model: checking $*"
	@timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* did not finish within $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then \
	  sed -n '/error trace for the error/,/^Startstate/p' $@.part; \
	  echo "model: $* failed, trace in $@.part"; exit 1; \
	fi; \
	mv $@.part $@

$(MODEL_DIR)/variants/%.log: $(MODEL_DIR)/variants/%
	@echo "model: checking variant $*"
	@timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q -E "$(MODEL_EXPECT_$*)" $@.part; then \
	  echo "model: variant $* did not fail with '$(MODEL_EXPECT_$*)'"; exit 1; \
	fi; \
	mv $@.part $@

.PHONY: model model-variants model-clean
.NOTPARALLEL: model model-variants

model: $(foreach check,$(MODEL_CHECKS),$(MODEL_DIR)/$(check).log)
	@for check in $(MODEL_CHECKS); do \
	  printf '%-16s %s\n' $$check "$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_DIR)/$$check.log | sed 's/^[[:space:]]*//')"; \
	done

model-variants: $(foreach variant,$(MODEL_VARIANTS),$(MODEL_DIR)/variants/$(variant).log)
	@for variant in $(MODEL_VARIANTS); do \
	  printf '%-24s %s\n' $$variant "$$(sed -n '/error trace for the error/{n;n;s/^[[:space:]]*//;s/^Assertion failed: .*: //;p;q;}' $(MODEL_DIR)/variants/$$variant.log)"; \
	done

model-clean:
	rm -rf $(MODEL_DIR)
