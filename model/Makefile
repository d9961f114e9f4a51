# Murphi models of the tile buffers and the slice pipeline, run outside CI

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
SET_CAPACITY ?= 1073741824
BUILD_DIR ?= $(CURDIR)/../build/murphi

# Each model runs as written and once more with two constants changed, so
# that every run stays within the time limit.
RUNS := zs_tile zs_tile_commands zs_slice_pipe zs_slice_pipe_streams

TILE_COMMANDS := -e 's/^  QUADS_IN_FLIGHT: 3;$$/  QUADS_IN_FLIGHT: 1;/' \
                 -e 's/^  EVERY_COMMAND: false;$$/  EVERY_COMMAND: true;/'
PIPE_STREAMS := -e 's/^  QUADS_IN_FLIGHT: 4;$$/  QUADS_IN_FLIGHT: 1;/' \
                -e 's/^  STREAMS: false;$$/  STREAMS: true;/'

.PHONY: model tools clean
.SECONDARY:

model: tools $(RUNS:%=$(BUILD_DIR)/%.log)
	@echo "model: every run passed"

tools:
	@command -v $(RUMUR) > /dev/null || \
	  { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v timeout > /dev/null || \
	  { echo "model: timeout not found" >&2; exit 1; }

$(BUILD_DIR):
	mkdir -p $@

# Sources of the runs
$(BUILD_DIR)/zs_tile.m: murphi/zs_tile.m | $(BUILD_DIR)
	cp $< $@

$(BUILD_DIR)/zs_slice_pipe.m: murphi/zs_slice_pipe.m | $(BUILD_DIR)
	cp $< $@

$(BUILD_DIR)/zs_tile_commands.m: murphi/zs_tile.m | $(BUILD_DIR)
	sed $(TILE_COMMANDS) $< > $@.tmp
	@grep -q '^  QUADS_IN_FLIGHT: 1;$$' $@.tmp && grep -q '^  EVERY_COMMAND: true;$$' $@.tmp || \
	  { echo "model: constants of $< not found" >&2; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(BUILD_DIR)/zs_slice_pipe_streams.m: murphi/zs_slice_pipe.m | $(BUILD_DIR)
	sed $(PIPE_STREAMS) $< > $@.tmp
	@grep -q '^  QUADS_IN_FLIGHT: 1;$$' $@.tmp && grep -q '^  STREAMS: true;$$' $@.tmp || \
	  { echo "model: constants of $< not found" >&2; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# Verifiers
$(BUILD_DIR)/%.c: $(BUILD_DIR)/%.m Makefile
	@command -v $(RUMUR) > /dev/null || \
	  { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck \
	  --set-capacity $(SET_CAPACITY) --output $@ $<

$(BUILD_DIR)/%.verifier: $(BUILD_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the verifier exits cleanly within the limit and
# reports that it found no error.
$(BUILD_DIR)/%.log: $(BUILD_DIR)/%.verifier
	@echo "model: checking $*"
	@rm -f $@
	@status=0; timeout $(TIME_LIMIT) $< > $@.run 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* ran past $(TIME_LIMIT) s, see $@.run" >&2; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
	  echo "model: $* failed, see $@.run" >&2; exit 1; \
	fi; \
	grep -q 'states, .* rules fired' $@.run || \
	  { echo "model: $* printed no state count, see $@.run" >&2; exit 1; }; \
	mv $@.run $@; \
	echo "model: $* $$(grep 'states, .* rules fired' $@ | tail -n 1 | sed 's/^[[:space:]]*//')"

clean:
	rm -rf $(BUILD_DIR)
