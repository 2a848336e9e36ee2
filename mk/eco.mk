# ECO 1: RELEASE 1.1 ON THE 1.0 TOP

# The ECO's RTL and bench changes are patches in eco/. They are applied to a
# copy of rtl/, tb/ and model/ in the build folder, and the copy gets a design
# file of its own, so the released sources and their layouts stay as they are.
ECO1 := rop_top_eco1
ECO1_DIR := $(BUILD)/$(ECO1)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/$(ECO1).*.patch))
ECO1_BENCH_RUN := +test=stray_window +seed=81
ECO1_DESIGN := $(ECO1_SRC)/designs/rop_top.json

STAMP_FILES_eco1-src = $(ECO1_PATCHES) $(sort $(wildcard rtl/* tb/* model/*.sv)) designs/rop_top.json \
	scripts/eco_design.py mk/eco.mk

$(ECO1_DESIGN): $(BUILD)/stamps/eco1-src.sha
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/designs $(ECO1_SRC)/model
	@cp -r rtl tb $(ECO1_SRC)/ && cp model/*.sv $(ECO1_SRC)/model/
	@for patch in $(ECO1_PATCHES); do \
		echo "applying $$patch"; patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py designs/rop_top.json $(ECO1_SRC) \
		--plusarg "$(ECO1_BENCH_RUN)" > $@.new && mv $@.new $@

.PHONY: eco1-src
eco1-src: $(ECO1_DESIGN)
