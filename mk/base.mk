# ------------------------------------------------------------------------------
# base.mk
# Release 1.0 rebuild for the frozen check
# ------------------------------------------------------------------------------

# ==============================================================================
# Settings
# ==============================================================================
BASE_COMMIT  := 45e7de3
BASE_DIR     ?= build/v1.0
BASE_THREADS ?= 8

.PHONY: base base-pins

# ==============================================================================
# 1.0 database
# ==============================================================================
# The 1.0 layout is rebuilt from its release commit in a worktree with a build
# tree of its own. The frozen check holds ports, pins and outline to it.
base:
	@if [ ! -e $(BASE_DIR)/.git ]; then \
	  git worktree add --detach $(BASE_DIR) $(BASE_COMMIT); \
	fi
	@head=$$(git -C $(BASE_DIR) rev-parse HEAD); \
	if [ "$$head" != "$$(git rev-parse $(BASE_COMMIT)^{commit})" ]; then \
	  echo "base: $(BASE_DIR) is at $$head, not $(BASE_COMMIT)"; exit 1; \
	fi
	$(MAKE) -C $(BASE_DIR) final FLOW_THREADS=$(BASE_THREADS)

# The pin placer follows the logic, so the layout takes the pin shapes of the
# 1.0 layout from flow/atvd/pins_1_0.tcl, which this target writes from the
# rebuilt 1.0 database.
base-pins:
	FLOW_PREVIOUS=$(BASE_DIR)/build/flow/6_final.odb FLOW_PIN_PLACES=flow/atvd/pins_1_0.tcl \
	$(FLOW_OPENROAD) flow/atvd/pin_places.tcl
