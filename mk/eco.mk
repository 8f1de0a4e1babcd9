# Metal-only change of release 1.4
# rtl/ and tb/ stay at release 1.3, so that the base layout is rebuilt exactly. The change's RTL
# and bench are the patches in eco/, applied to a copy in $(ECO_SRC).

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BENCH_DIR := $(ECO)/bench

.PHONY: eco-src eco-sim

# Copy rtl/ and tb/ and apply each patch
eco-src: $(ECO_SRC)/patched.stamp

$(ECO_SRC)/patched.stamp: $(ECO_PATCHES) $(wildcard rtl/*.v rtl/*.vh tb/*.sv)
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# The patched bench on the patched RTL
eco-sim: eco-src
	@$(MAKE) --no-print-directory sim RTL_INCLUDE_DIR=$(ECO_SRC)/rtl BENCH_DIR=$(ECO_BENCH_DIR) \
	    RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))"
