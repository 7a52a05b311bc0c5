# SLICE FEED
# The slice's static drop check is fed where the routed top's via stacks
# land on its M6 supply pins, so the feed file follows the top's grid.
SLICE_FEED = $(ROOT)/signoff/voq_slice.feed.toml
SLICE_FEED_DEF ?= $(TOP_RESULTS)/6_final.def
SLICE_FEED_LEF ?= $(SLICE_VIEWS)/voq_slice.lef
SLICE_FEED_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
slice_feed = $(PYTHON) $(ROOT)/scripts/slice_feed.py --def $(1) --lef $(2) --tech-lef $(SLICE_FEED_TECH_LEF) --out $(3)

.PHONY: slice-feed check-own-slice-feed check-own-slice-feed-bad

slice-feed:
	$(call slice_feed,$(SLICE_FEED_DEF),$(SLICE_FEED_LEF),$(SLICE_FEED))

# The committed feed must be the one that the current routed top gives.
check-own-slice-feed:
	$(call slice_feed,$(SLICE_FEED_DEF),$(SLICE_FEED_LEF),$(SLICE_FEED)) --check

# A stale feed, one point short, must fail on the comparison, and a top
# whose stacks miss the slice pins must fail in the generator.
SLICE_FEED_BAD = $(ROOT)/tests/cases/slice_feed_bad

check-own-slice-feed-bad:
	@mkdir -p $(OWN_CHECKS)
	@if $(call slice_feed,$(SLICE_FEED_BAD)/top.def,$(SLICE_FEED_BAD)/voq_slice.lef,$(SLICE_FEED_BAD)/stale.feed.toml) \
	    --check > $(OWN_CHECKS)/slice_feed_stale.log 2>&1; then \
	  echo "FAIL: the slice feed check passed a stale feed"; exit 1; \
	elif ! grep -q '^FAIL: slice feed: .* differs from' $(OWN_CHECKS)/slice_feed_stale.log; then \
	  echo "FAIL: the slice feed check failed the stale feed without comparing it"; exit 1; \
	else \
	  echo "PASS: the slice feed check failed the stale feed, as it must"; \
	fi
	@if $(call slice_feed,$(SLICE_FEED_BAD)/no_landing.def,$(SLICE_FEED_BAD)/voq_slice.lef,$(OWN_CHECKS)/slice_feed_no_landing.toml) \
	    > $(OWN_CHECKS)/slice_feed_no_landing.log 2>&1; then \
	  echo "FAIL: the slice feed generator took a top whose stacks miss the slice pins"; exit 1; \
	elif ! grep -q '^FAIL: slice feed: no stack lands' $(OWN_CHECKS)/slice_feed_no_landing.log; then \
	  echo "FAIL: the slice feed generator failed the missed pins for another reason"; exit 1; \
	else \
	  echo "PASS: the slice feed generator failed a top whose stacks miss the slice pins, as it must"; \
	fi

check-own: check-own-slice-feed
check-own-bad: check-own-slice-feed-bad
